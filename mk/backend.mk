# ============================================================================
# backend.mk: clock tree, routing, ECO, fill, GDS and views
# ============================================================================

# The stage scripts take STAGE_DIR for trial runs; make always builds the
# block's own folder.
unexport STAGE_DIR

BACKEND        := flow/dpi_classifier/backend.tcl
KLAYOUT        := klayout -zz

CTS            := $(BLOCK_DIR)/4_cts.odb
GLOBAL         := $(BLOCK_DIR)/5_1_global_route.odb
ROUTE          := $(BLOCK_DIR)/5_route.odb
ECO            := $(BLOCK_DIR)/5_eco.odb
FINAL          := $(BLOCK_DIR)/6_final.odb
FINAL_GDS      := $(BLOCK_DIR)/6_final.gds
VIEWS          := $(BLOCK_DIR)/views/$(BLOCK).lef
VIEW_CORNERS   := slow fast typ
CLOCK_CORNERS  := slow fast typ
REPORTS        := $(BLOCK_DIR)/reports

.PHONY: cts global route eco finish gds views clock-reports clock-targets test-clock-targets

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,cts,$(PLACE) flow/stages/4_cts.tcl flow/dpi_classifier/clock.tcl flow/dpi_classifier/balance.tcl flow/dpi_classifier/clock_eco.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,global,$(CTS) flow/stages/5_route.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,route,$(GLOBAL) flow/stages/5_detail.tcl flow/dpi_classifier/landings.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,eco,$(ROUTE) flow/dpi_classifier/eco.tcl flow/dpi_classifier/clock_eco.tcl flow/dpi_classifier/balance.tcl flow/dpi_classifier/extract.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,finish,$(ECO) flow/stages/6_finish.tcl flow/dpi_classifier/landings.tcl flow/dpi_classifier/extract.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))
$(eval $(call content_stamp,gds,$(FINAL) flow/stages/6_gds.py))
$(eval $(call content_stamp,views,$(FINAL) $(FINAL_GDS) flow/stages/7_views.tcl scripts/spare_list.tcl $(BACKEND) $(LIBRARY) $(SETUP) $(SDC)))

# Each stamp hashes the database before it, which must be up to date first.
$(STAMPS)/cts.sha:    | $(PLACE)
$(STAMPS)/global.sha: | $(CTS)
$(STAMPS)/route.sha:  | $(GLOBAL)
$(STAMPS)/eco.sha:    | $(ROUTE)
$(STAMPS)/finish.sha: | $(ECO)
$(STAMPS)/gds.sha:    | $(FINAL)
$(STAMPS)/views.sha:  | $(FINAL) $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
cts:    $(CTS)
global: $(GLOBAL)
route:  $(ROUTE)
eco:    $(ECO)
finish: $(FINAL) $(FINAL_GDS)
gds:    $(FINAL_GDS)
views:  $(VIEWS)

$(CTS): $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/stages/4_cts.tcl
	$(call clock_reports,4_cts)

$(GLOBAL): $(STAMPS)/global.sha
	$(OPENROAD) -log $(LOGS)/5_route.log flow/stages/5_route.tcl

$(ROUTE): $(STAMPS)/route.sha
	$(OPENROAD) -log $(LOGS)/5_detail.log flow/stages/5_detail.tcl
	$(call clock_reports,5_route)

# Each further attempt, up to four in all, reroutes the cells whose pin lost
# its access point in the attempts before (eco.tcl)
$(ECO): $(STAMPS)/eco.sha
	rm -f $(BLOCK_DIR)/5_eco_reroute.txt
	$(OPENROAD) -log $(LOGS)/5_eco.log flow/dpi_classifier/eco.tcl
	for attempt in 2 3 4; do \
	    grep -q 'next attempt reroutes' $(REPORTS)/5_eco.rpt || break; \
	    $(OPENROAD) -log $(LOGS)/5_eco_$$attempt.log flow/dpi_classifier/eco.tcl || exit 1; \
	done

$(FINAL): $(STAMPS)/finish.sha
	$(OPENROAD) -log $(LOGS)/6_finish.log flow/stages/6_finish.tcl
	$(call clock_reports,6_final)

$(FINAL_GDS): $(STAMPS)/gds.sha
	$(KLAYOUT) -r flow/stages/6_gds.py -rd top=$(BLOCK) \
	    -rd in_def=$(BLOCK_DIR)/6_final.def -rd out_gds=$@ \
	    -rd tech_copy=$(BLOCK_DIR)/run/klayout.lyt \
	    2>&1 | tee $(LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

# One session a corner, so that no model mixes corners, then one for the
# shift SDC on the slow corner's SPEF
$(VIEWS): $(STAMPS)/views.sha
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(OPENROAD) -log $(LOGS)/7_views_$$corner.log \
	        flow/stages/7_views.tcl || exit 1; \
	done
	CORNER=slow MODE=shift $(OPENROAD) -log $(LOGS)/7_views_shift.log flow/stages/7_views.tcl
	$(call spare_list,$(FINAL),$(SPARE_LIST),$(PLACE_SPARES))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The list of the final database goes with the views, and every spare cell
# must stand as placement left it, with each output landed on met1.
SPARE_LIST   := $(BLOCK_DIR)/views/$(BLOCK)_spares.csv
PLACE_SPARES := $(REPORTS)/3_place_spares.csv

define spare_list
	SPARE_DB=$(1) SPARE_LIST=$(2) SPARE_REFERENCE=$(3) \
	    openroad -exit -no_init -threads 1 -log $(LOGS)/spare_list.log scripts/spare_list.tcl
endef

.PHONY: test-spare-list
# The comparison must fail once a spare cell has moved
test-spare-list: $(PLACE)
	@mkdir -p $(LOGS)
	bash tests/cases/move_spare.sh $(PLACE_SPARES) $(BLOCK_DIR)/moved_spares.csv
	@if SPARE_DB=$(PLACE) SPARE_LIST=$(BLOCK_DIR)/test_spares.csv SPARE_REFERENCE=$(BLOCK_DIR)/moved_spares.csv \
	        openroad -exit -no_init -threads 1 -log $(LOGS)/test_spare_list.log scripts/spare_list.tcl \
	        > $(LOGS)/test_spare_list.out 2>&1; then \
	    echo "test-spare-list: the moved spare passed"; exit 1; \
	fi
	grep -E '^FAIL spare changed or lost: spare_[a-z_0-9]+,sky130_fd_sc_hd__' $(LOGS)/test_spare_list.out
	@echo "test-spare-list: failed as expected"

.PHONY: test-spare-landings
# The list of a routed database must fail once a spare output has lost its
# landing, and name that pin. LANDING_DB runs it on another routed database.
LANDING_DB   ?= $(FINAL)
LANDING_CASE := $(BLOCK_DIR)/landing_case
test-spare-landings: $(LANDING_DB)
	@mkdir -p $(LANDING_CASE)
	IN_DB=$(LANDING_DB) OUT_DB=$(LANDING_CASE)/dropped.odb DROPPED_PIN=$(LANDING_CASE)/dropped_pin.txt \
	    openroad -exit -no_init -threads 1 -log $(LANDING_CASE)/drop.log tests/cases/drop_landing.tcl
	@if SPARE_DB=$(LANDING_CASE)/dropped.odb SPARE_LIST=$(LANDING_CASE)/dropped_spares.csv \
	        openroad -exit -no_init -threads 1 -log $(LANDING_CASE)/list.log scripts/spare_list.tcl \
	        > $(LANDING_CASE)/list.out 2>&1; then \
	    echo "test-spare-landings: the missing landing passed"; exit 1; \
	fi
	grep -F "FAIL spare output without landing: $$(cat $(LANDING_CASE)/dropped_pin.txt): no wire on " $(LANDING_CASE)/list.out
	@test $$(grep -c '^FAIL' $(LANDING_CASE)/list.out) -eq 1 \
	    || { echo "test-spare-landings: other outputs failed too"; exit 1; }
	@echo "test-spare-landings: failed as expected"

# ----------------------------------------------------------------------------
# Clock measurements
# ----------------------------------------------------------------------------
# Latency, skew and slew of the tree at each corner, from a stage database.
# CLOCK_BUILD, CLOCK_STAGES and CLOCK_CHECKED point the reports and the
# target check at the stages of another build folder.
CLOCK_BUILD   ?= $(BLOCK_DIR)
CLOCK_STAGES  ?= 4_cts 5_route 6_final
CLOCK_CHECKED ?= 5_route 6_final

define clock_reports
	@mkdir -p $(CLOCK_BUILD)/reports $(CLOCK_BUILD)/logs
	for corner in $(CLOCK_CORNERS); do \
	    CORNER=$$corner CLOCK_DB=$(CLOCK_BUILD)/$(1).odb \
	    REPORT=$(CLOCK_BUILD)/reports/$(1)_clock_$$corner.rpt \
	        $(OPENROAD) -log $(CLOCK_BUILD)/logs/$(1)_clock_$$corner.log \
	        tests/clock_report.tcl || exit 1; \
	done

endef

clock-reports: $(foreach stage,$(CLOCK_STAGES),$(CLOCK_BUILD)/$(stage).odb)
	$(foreach stage,$(CLOCK_STAGES),$(call clock_reports,$(stage)))

# The plan's skew, insertion-delay and slew targets on the routed database
# before the ECO stage and on the final database
clock-targets: clock-reports
	@status=0; \
	for stage in $(CLOCK_CHECKED); do \
	    tclsh tests/clock/check_clock_targets.tcl doc/plan.rst $(CLOCK_BUILD)/reports $$stage || status=1; \
	done; \
	exit $$status

# The target check must fail on run-5's reports, whose skew missed
test-clock-targets:
	@mkdir -p $(LOGS)
	@if tclsh tests/clock/check_clock_targets.tcl doc/plan.rst tests/cases/clock_reports 6_final \
	        > $(LOGS)/test_clock_targets.out 2>&1; then \
	    echo "test-clock-targets: run-5's reports passed"; exit 1; \
	fi
	grep -E '^FAIL slow  clk  skew' $(LOGS)/test_clock_targets.out
	@echo "test-clock-targets: failed as expected"
