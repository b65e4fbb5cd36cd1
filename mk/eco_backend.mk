# ============================================================================
# eco_backend.mk: route, views and sign-off of the metal-only change
# ============================================================================

ECO_PLAN         ?= $(ECO_BLOCK)/eco_plan.tcl
ECO_REPORTS      := $(ECO_BLOCK)/reports
ECO_LOGS         := $(ECO_BLOCK)/logs
ECO_CHECKS       := $(ECO_REPORTS)/checks
ECO_FINAL        := $(ECO_BLOCK)/6_final.odb
ECO_DEF          := $(ECO_BLOCK)/6_final.def
ECO_NETLIST      := $(ECO_BLOCK)/6_final.v
ECO_GDS          := $(ECO_BLOCK)/6_final.gds
ECO_VIEWS        := $(ECO_BLOCK)/views/$(BLOCK).lef
ECO_TIMING       := $(ECO_REPORTS)/eco_timing.rpt
ECO_NETS         := $(ECO_REPORTS)/eco_nets.txt
ECO_SPARE_LIST   := $(ECO_BLOCK)/views/$(BLOCK)_spares.csv
ECO_SPARE_USE    := $(ECO_BLOCK)/views/$(BLOCK)_spare_use.csv
ECO_SPARE_REPORT := $(ECO_REPORTS)/eco_spares.rpt
ECO_SHAPES       := $(ECO_REPORTS)/eco_shapes.csv
ECO_SIGNOFF_OUT  := $(BUILD)/signoff/$(BLOCK)_eco
ECO_PICTURE      ?= runs/eco_spares.png
# A plan that joins a spare flop to a chain brings its own chain report
ECO_CHAIN_REPORT ?= $(CHAIN_REPORT)

.PHONY: eco-apply eco-gds eco-views eco-timing eco-spares eco-mask-check eco-signoff eco-picture \
        test-eco-apply-fails test-eco-spares-fails test-eco-picture-fails test-eco-mask-check

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,eco_apply,$(FINAL) $(ECO_PLAN) flow/eco/apply.tcl flow/eco/li1_pads.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,eco_gds,$(ECO_FINAL) flow/stages/6_gds.py))
$(eval $(call content_stamp,eco_views,$(ECO_FINAL) $(ECO_GDS) flow/stages/7_views.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,eco_timing,$(ECO_FINAL) flow/eco/timing.tcl flow/dpi_classifier/extract.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,eco_spares,$(ECO_FINAL) flow/eco/spares.tcl scripts/spare_list.tcl $(PLACE_SPARES)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
eco-apply:  $(ECO_FINAL)
eco-gds:    $(ECO_GDS)
eco-views:  $(ECO_VIEWS)
eco-timing: $(ECO_TIMING)
eco-spares: $(ECO_SPARE_USE)

# The database, DEF and netlist of the ECO come from the base's final
# database and the plan. Each further attempt, up to six in all, starts
# from that database again and also reroutes the net whose pin lost its
# access point before (DRT-1231), or all nets of its cells if that pin
# stops the route again, or a net whose pin via the li1 step could not
# bring inside its pin, with that via's place blocked (apply.tcl).
$(ECO_FINAL): $(STAMPS)/eco_apply.sha
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_BLOCK)/eco_reroute.txt
	STAGE_DIR=$(ECO_BLOCK) ECO_PLAN=$(ECO_PLAN) ECO_BASE=$(FINAL) \
	    $(OPENROAD) -log $(ECO_LOGS)/6_eco_apply.log flow/eco/apply.tcl
	for attempt in 2 3 4 5 6; do \
	    grep -q 'next attempt reroutes' $(ECO_REPORTS)/eco_route.rpt || break; \
	    STAGE_DIR=$(ECO_BLOCK) ECO_PLAN=$(ECO_PLAN) ECO_BASE=$(FINAL) \
	        $(OPENROAD) -log $(ECO_LOGS)/6_eco_apply_$$attempt.log flow/eco/apply.tcl || exit 1; \
	done
	@test -s $@ || { echo "eco-apply: no database after six attempts, see $(ECO_REPORTS)/eco_route.rpt"; exit 1; }

$(ECO_GDS): $(STAMPS)/eco_gds.sha
	@mkdir -p $(ECO_LOGS)
	$(KLAYOUT) -r flow/stages/6_gds.py -rd top=$(BLOCK) \
	    -rd in_def=$(ECO_DEF) -rd out_gds=$@ \
	    -rd tech_copy=$(ECO_BLOCK)/run/klayout.lyt \
	    2>&1 | tee $(ECO_LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

# One session a corner, then the shift SDC, as for the base views
$(ECO_VIEWS): $(STAMPS)/eco_views.sha
	@mkdir -p $(ECO_LOGS)
	for corner in $(VIEW_CORNERS); do \
	    STAGE_DIR=$(ECO_BLOCK) CORNER=$$corner $(OPENROAD) -log $(ECO_LOGS)/7_views_$$corner.log \
	        flow/stages/7_views.tcl || exit 1; \
	done
	STAGE_DIR=$(ECO_BLOCK) CORNER=slow MODE=shift $(OPENROAD) -log $(ECO_LOGS)/7_views_shift.log \
	    flow/stages/7_views.tcl

# SPEF at each corner (ECO_BLOCK/spef), stage reports and eco_timing.rpt
$(ECO_TIMING): $(STAMPS)/eco_timing.sha
	@mkdir -p $(ECO_LOGS)
	STAGE_DIR=$(ECO_BLOCK) $(OPENROAD) -log $(ECO_LOGS)/6_eco_timing.log flow/eco/timing.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The base list format, checked against placement as for release 1.2, then
# the use of each spare, the counts and the shapes for the picture
define eco_spare_use
ECO_DB=$(1) ECO_NETS=$(2) SPARE_USE=$(3) SPARE_REPORT=$(4) SPARE_SHAPES=$(5) \
    openroad -exit -no_init -threads 1 -log $(6) flow/eco/spares.tcl
endef

$(ECO_SPARE_USE): $(STAMPS)/eco_spares.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	SPARE_DB=$(ECO_FINAL) SPARE_LIST=$(ECO_SPARE_LIST) SPARE_REFERENCE=$(PLACE_SPARES) \
	    openroad -exit -no_init -threads 1 -log $(ECO_LOGS)/spare_list.log scripts/spare_list.tcl
	$(call eco_spare_use,$(ECO_FINAL),$(ECO_NETS),$@,$(ECO_SPARE_REPORT),$(ECO_SHAPES),$(ECO_LOGS)/spare_use.log)

# ----------------------------------------------------------------------------
# Masks outside met1 to met4
# ----------------------------------------------------------------------------
# The sign-off tool's frozen layers cannot hold li1: each new pin via of a
# spare has its bottom on li1 and counts as a change there, although the
# li1 mask stays the same. The GDS masks are therefore compared as well.
ECO_MASK_CHECK := timeout 1200 klayout -zz -r scripts/eco_mask_check.py

eco-mask-check: $(FINAL_GDS) $(ECO_GDS)
	@mkdir -p $(ECO_REPORTS)
	$(ECO_MASK_CHECK) -rd base=$(FINAL_GDS) -rd eco=$(ECO_GDS) \
	    -rd report=$(ECO_REPORTS)/eco_masks.rpt -rd threads=$(THREADS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# No prerequisites, as for the spare picture; a missing input fails in the
# script.
ECO_PICTURE_KLAYOUT := timeout 300 klayout -zz -r scripts/eco_picture.py

eco-picture:
	$(ECO_PICTURE_KLAYOUT) -rd shapes=$(ECO_SHAPES) -rd out=$(ECO_PICTURE) -rd width=1000

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# The sign-off tool, then the project's own checks of the base sign-off, each
# pointed at the ECO build. Every part runs, the target fails at the end if
# any did, and each check's output is kept in ECO_REPORTS.
define eco_check
$(MAKE) --no-print-directory $(2) 2>&1 | tee $(ECO_REPORTS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

eco-signoff: $(ECO_VIEWS) $(ECO_TIMING) $(ECO_SPARE_USE) $(ECO_SYNTH) $(ECO_DESIGN)
	@mkdir -p $(ECO_CHECKS); status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(call eco_check,bench_figures,bench-figures SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	    FIGURE_REPORT=$(ECO_REPORTS)/bench_figures.rpt) || status=1; \
	python3 scripts/path_excerpt.py $(ECO_SIGNOFF_OUT)/timing 10 \
	    > $(ECO_REPORTS)/worst_paths.rpt || status=1; \
	cat $(ECO_REPORTS)/worst_paths.rpt; \
	$(call eco_check,scan_check,scan-check NETLIST=$(ECO_NETLIST) \
	    CHAIN_REPORT=$(ECO_CHAIN_REPORT) CHECKS=$(ECO_CHECKS)) || status=1; \
	$(call eco_check,scan_input_check,scan-input-check CHECK_DB=$(ECO_FINAL) \
	    CHECKS=$(ECO_CHECKS)) || status=1; \
	$(call eco_check,four_state_check,four-state-check NETLIST=$(ECO_NETLIST) \
	    CHECKS=$(ECO_CHECKS)) || status=1; \
	$(call eco_check,clock_targets,clock-targets CLOCK_BUILD=$(ECO_BLOCK) \
	    CLOCK_STAGES=6_final CLOCK_CHECKED=6_final) || status=1; \
	$(call eco_check,interface_slack,interface-slack INTERFACE_DB=$(ECO_FINAL) \
	    INTERFACE_SPEF=$(ECO_BLOCK)/spef INTERFACE_REPORT=$(ECO_REPORTS)/6_final_interfaces.rpt \
	    LOGS=$(ECO_LOGS)) || status=1; \
	$(call eco_check,power_groups,power-groups POWER_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	    POWER_DB=$(ECO_FINAL) POWER_REPORT=$(ECO_REPORTS)/power_groups.rpt) || status=1; \
	$(call eco_check,ci_floorplan,ci-floorplan FLOORPLAN_CHECK_DB=$(ECO_FINAL) \
	    LOGS=$(ECO_LOGS)) || status=1; \
	$(call eco_check,view_check,view-check VIEWS_DIR=$(ECO_BLOCK)/views \
	    CLOCK_DIR=$(ECO_REPORTS) VIEW_REPORT=$(ECO_REPORTS)/view_check.rpt) || status=1; \
	$(call eco_check,check_pin_table,check-pin-table VIEWS_DIR=$(ECO_BLOCK)/views \
	    CHECKS=$(ECO_CHECKS)) || status=1; \
	$(call eco_check,mask_check,eco-mask-check) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# A plan that moves a spare cell must stop eco-apply before any route
ECO_CASE_DIR := $(BUILD)/eco_cases

test-eco-apply-fails: $(FINAL)
	@mkdir -p $(ECO_CASE_DIR)
	@if STAGE_DIR=$(ECO_CASE_DIR)/moved ECO_PLAN=tests/cases/eco_moved_spare.tcl ECO_BASE=$(FINAL) \
	        $(OPENROAD) -log $(ECO_CASE_DIR)/moved.log flow/eco/apply.tcl \
	        > $(ECO_CASE_DIR)/moved.out 2>&1; then \
	    echo "test-eco-apply-fails: the plan that moves a spare passed"; exit 1; \
	fi
	grep -E 'apply.tcl: the plan added, removed, moved or changed cells: spare_ahb_1' $(ECO_CASE_DIR)/moved.out
	@test ! -e $(ECO_CASE_DIR)/moved/6_final.odb \
	    || { echo "test-eco-apply-fails: the bad plan left a database"; exit 1; }
	@echo "test-eco-apply-fails: failed as expected"

# A spare whose input is joined to a net while its output stays open, and a
# net list that names a net the database lacks
test-eco-spares-fails: $(PLACE)
	@mkdir -p $(ECO_CASE_DIR)
	IN_DB=$(PLACE) OUT_DB=$(ECO_CASE_DIR)/open_spare.odb \
	    $(OPENROAD) -log $(ECO_CASE_DIR)/open_spare_db.log tests/cases/eco_open_spare.tcl
	@if $(call eco_spare_use,$(ECO_CASE_DIR)/open_spare.odb,tests/cases/eco_nets.txt,$(ECO_CASE_DIR)/open_spare.csv,$(ECO_CASE_DIR)/open_spare.rpt,$(ECO_CASE_DIR)/open_spare_shapes.csv,$(ECO_CASE_DIR)/open_spare.log) \
	        > $(ECO_CASE_DIR)/open_spare.out 2>&1; then \
	    echo "test-eco-spares-fails: the open spare passed"; exit 1; \
	fi
	grep -E '^FAIL spare_use: spare_ahb_1 drives no load' $(ECO_CASE_DIR)/open_spare.out
	@if $(call eco_spare_use,$(PLACE),tests/cases/eco_nets_unknown.txt,$(ECO_CASE_DIR)/unknown.csv,$(ECO_CASE_DIR)/unknown.rpt,$(ECO_CASE_DIR)/unknown_shapes.csv,$(ECO_CASE_DIR)/unknown.log) \
	        > $(ECO_CASE_DIR)/unknown.out 2>&1; then \
	    echo "test-eco-spares-fails: the unknown net passed"; exit 1; \
	fi
	grep -E '^FAIL spare_use: net eco_no_such_net of .* is not in ' $(ECO_CASE_DIR)/unknown.out
	@echo "test-eco-spares-fails: failed as expected"

# Each case is a shapes file and the message it must fail with
ECO_PICTURE_CASES        := tests/cases/eco_picture
ECO_PICTURE_CASE_missing := absent.csv missing input .*absent.csv
ECO_PICTURE_CASE_no_die  := no_die.csv .*no_die.csv has no die line
ECO_PICTURE_CASE_no_use  := no_use.csv .*no_use.csv marks no used spare and no wire
ECO_PICTURE_CASE_field   := bad_field.csv line 4 of .* has 6 fields

define eco_picture_fails
	@rm -f $(ECO_CASE_DIR)/$(1).png
	@if $(ECO_PICTURE_KLAYOUT) -rd shapes=$(ECO_PICTURE_CASES)/$(word 1,$(ECO_PICTURE_CASE_$(1))) \
	        -rd out=$(ECO_CASE_DIR)/$(1).png -rd width=400 > $(ECO_CASE_DIR)/$(1).out 2>&1; then \
	    echo "test-eco-picture-fails: the $(1) case passed"; exit 1; fi
	@grep -E '^FAIL eco_picture: $(wordlist 2,99,$(ECO_PICTURE_CASE_$(1)))' $(ECO_CASE_DIR)/$(1).out \
	    || { echo "test-eco-picture-fails: the $(1) case failed for another reason"; exit 1; }
	@test ! -e $(ECO_CASE_DIR)/$(1).png \
	    || { echo "test-eco-picture-fails: the $(1) case left a picture"; exit 1; }

endef

test-eco-picture-fails:
	@mkdir -p $(ECO_CASE_DIR)
	@$(ECO_PICTURE_KLAYOUT) -rd shapes=$(ECO_PICTURE_CASES)/good.csv -rd out=$(ECO_CASE_DIR)/good.png \
	    -rd width=400 > $(ECO_CASE_DIR)/good.out 2>&1 \
	    || { cat $(ECO_CASE_DIR)/good.out; echo "test-eco-picture-fails: the good case failed"; exit 1; }
	@grep -E '^wrote .*good.png \(1 used spares, 2 nets\)$$' $(ECO_CASE_DIR)/good.out
	$(foreach case,missing no_die no_use field,$(call eco_picture_fails,$(case)))
	@echo "test-eco-picture-fails: every bad input failed as expected"

# A metal-only change must pass and one that widens li1 must fail
ECO_MASK_CASES := $(ECO_CASE_DIR)/masks

test-eco-mask-check:
	@mkdir -p $(ECO_MASK_CASES)
	timeout 60 klayout -zz -r tests/cases/eco_masks/make_layouts.py -rd out=$(ECO_MASK_CASES)
	$(ECO_MASK_CHECK) -rd base=$(ECO_MASK_CASES)/base.gds -rd eco=$(ECO_MASK_CASES)/good.gds \
	    -rd report=$(ECO_MASK_CASES)/good.rpt > $(ECO_MASK_CASES)/good.out 2>&1 \
	    || { cat $(ECO_MASK_CASES)/good.out; echo "test-eco-mask-check: the metal-only change failed"; exit 1; }
	@if $(ECO_MASK_CHECK) -rd base=$(ECO_MASK_CASES)/base.gds -rd eco=$(ECO_MASK_CASES)/bad.gds \
	        -rd report=$(ECO_MASK_CASES)/bad.rpt > $(ECO_MASK_CASES)/bad.out 2>&1; then \
	    echo "test-eco-mask-check: the li1 change passed"; exit 1; \
	fi
	grep -E '^FAIL mask_check: 67/20 differs, 1 polygons, 0\.0600 um2' $(ECO_MASK_CASES)/bad.out
	@echo "test-eco-mask-check: failed as expected"
