# ============================================================================
# flow.mk: synthesis, floorplan and placement of dpi_classifier
# ============================================================================

BLOCK       := dpi_classifier
BLOCK_DIR   := $(BUILD)/$(BLOCK)
STAMPS      := $(BLOCK_DIR)/stamps
LOGS        := $(BLOCK_DIR)/logs
THREADS     ?= 8
export THREADS
export TMPDIR := /tmp

OPENROAD    := openroad -exit -no_init -threads $(THREADS)
YOSYS       := yosys -q

SETUP       := flow/dpi_classifier/setup.tcl
LIBRARY     := $(wildcard flow/lib/*.tcl)
SDC         := $(wildcard constraints/*.sdc)
RTL         := $(shell jq -r '.files[]' design.json)
KIT_COPIES  := $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
               $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

SYNTH       := $(BLOCK_DIR)/1_synth.v
FLOORPLAN   := $(BLOCK_DIR)/2_floorplan.odb
PLACE       := $(BLOCK_DIR)/3_place.odb

.PHONY: setup synth floorplan place ci-flow ci-checks ci-early ci-floorplan \
        ci-scan-inputs test-withdrawn test-floorplan-check test-spare-reach FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the inputs' hashes and is rewritten only when they differ.
# The inputs are prerequisites too, so that an earlier stage is built first.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE | setup
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) flow/stages/1_synth.tcl $(SETUP) $(KIT_COPIES)))
$(eval $(call content_stamp,floorplan,$(SYNTH) flow/stages/2_floorplan.tcl flow/dpi_classifier/floorplan.tcl flow/dpi_classifier/pdn.tcl $(LIBRARY) $(SETUP) $(SDC) $(KIT_COPIES)))
$(eval $(call content_stamp,place,$(FLOORPLAN) flow/stages/3_place.tcl flow/dpi_classifier/spares.tcl flow/dpi_classifier/spare_reach.tcl scripts/spare_list.tcl $(LIBRARY) $(SETUP) $(SDC)))

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# Always run: the installed kit can be new while build/ is kept.
setup:
	@mkdir -p $(LOGS)
	tclsh flow/setup_kit.tcl

$(KIT_COPIES): setup ;

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)

$(SYNTH): $(STAMPS)/synth.sha
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/stages/1_synth.tcl

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/stages/2_floorplan.tcl

$(PLACE): $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/3_place.log flow/stages/3_place.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow: place
	@start=$$SECONDS; status=0; \
	for target in ci-checks ci-floorplan ci-early ci-scan-inputs test-withdrawn test-floorplan-check test-check-place \
	        test-spare-reach test-spare-list test-scan-input-check test-clock-targets test-power-groups test-spare-picture \
	        test-figures-pass test-figures-fails test-eco-loads; do \
	    $(MAKE) --no-print-directory $$target || { echo "ci-flow: $$target FAILED"; status=1; }; \
	done; \
	echo "ci-flow: checks took $$((SECONDS - start)) s"; exit $$status

# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies
ci-checks: $(PLACE)
	$(OPENROAD) -log $(LOGS)/ci_checks.log flow/checks/check_place.tcl

# FLOORPLAN_CHECK_DB runs the check on another database
FLOORPLAN_CHECK_DB ?= $(PLACE)

ci-floorplan: $(FLOORPLAN_CHECK_DB)
	CHECK_DB=$(FLOORPLAN_CHECK_DB) $(OPENROAD) -log $(LOGS)/ci_floorplan.log tests/check_floorplan.tcl

ci-scan-inputs: $(PLACE)
	$(MAKE) --no-print-directory scan-input-check CHECK_DB=$(PLACE)

ci-early: $(PLACE)
	signoff run signoff/$(BLOCK).toml --early $(PLACE) --out $(BUILD)/signoff/early \
	    | tee $(LOGS)/ci_early.log; \
	status=$${PIPESTATUS[0]}; \
	tail -1 $(LOGS)/ci_early.log | grep -q '^SIGNOFF PARTIAL' && [ $$status -eq 0 ]

# The reach check must fail on the placed database once the bound is set
# below its farthest cell
test-spare-reach: $(PLACE)
	@if SPARE_REACH=100 CHECK_DB=$(PLACE) REPORT=$(BLOCK_DIR)/test_spare_reach.rpt \
	        $(OPENROAD) -log $(LOGS)/test_spare_reach.log flow/checks/spare_reach.tcl \
	        > $(LOGS)/test_spare_reach.out 2>&1; then \
	    echo "test-spare-reach: the 100 um bound passed"; exit 1; \
	fi
	grep -E '^FAIL spare_reach: [0-9]+ design cells lie beyond 100 um of an island' $(LOGS)/test_spare_reach.out
	grep -E '^FAIL spare_reach: farthest cell [0-9.]+ um, bound 100.0 um' $(BLOCK_DIR)/test_spare_reach.rpt
	@echo "test-spare-reach: failed as expected"

# The constraint check must fail once an SRAM clk1 or a spare flop's clock is
# off its tie cell
UNTIED_DB := $(BLOCK_DIR)/untied_clk1.odb

test-check-place: $(PLACE)
	IN_DB=$(PLACE) OUT_DB=$(UNTIED_DB) $(OPENROAD) -log $(LOGS)/untie_clk1.log tests/cases/untie_clk1.tcl
	@if CHECK_DB=$(UNTIED_DB) $(OPENROAD) -log $(LOGS)/test_check_place.log flow/checks/check_place.tcl \
	        > $(LOGS)/test_check_place.out 2>&1; then \
	    echo "test-check-place: the untied clk1 passed"; exit 1; \
	fi
	grep -E '^FAIL  check_setup/func .*2 not a tied SRAM clk1 or spare pin: .*u_rule_b0_lo.u_macro/clk1' $(LOGS)/test_check_place.out
	grep -E '^FAIL  check_setup/func .*not a tied SRAM clk1 or spare pin: .*spare_[a-z_0-9]+/CLK' $(LOGS)/test_check_place.out
	@echo "test-check-place: failed as expected"

# The flow must refuse a netlist of the withdrawn 512x32 macro
test-withdrawn: setup
	@if NETLIST=tests/cases/withdrawn_macro.v DATABASE=$(BLOCK_DIR)/withdrawn.odb $(OPENROAD) \
	        -log $(LOGS)/test_withdrawn.log flow/stages/2_floorplan.tcl \
	        > $(LOGS)/test_withdrawn.out 2>&1; then \
	    echo "test-withdrawn: the flow accepted the withdrawn macro"; exit 1; \
	fi
	grep -E 'ORD-2013\] instance u_table LEF master sky130_sram_2kbyte_1rw1r_32x512_8 not found' \
	    $(LOGS)/test_withdrawn.out
	@echo "test-withdrawn: rejected as expected"

# The floorplan check must fail on a database with known faults
test-floorplan-check: $(PLACE)
	$(OPENROAD) -log $(LOGS)/bad_floorplan.log tests/cases/bad_floorplan.tcl
	@if CHECK_DB=$(BLOCK_DIR)/bad_floorplan.odb $(OPENROAD) \
	        -log $(LOGS)/test_floorplan_check.log tests/check_floorplan.tcl \
	        > $(LOGS)/test_floorplan_check.out 2>&1; then \
	    echo "test-floorplan-check: the bad database passed"; exit 1; \
	fi
	grep -E '^FAIL +macro/u_rule_b1_lo' $(LOGS)/test_floorplan_check.out
	grep -E '^FAIL +pins_inside .*s_axis_tuser\[8\]' $(LOGS)/test_floorplan_check.out
	grep -E '^FAIL +south_edge' $(LOGS)/test_floorplan_check.out
	grep -E '^FAIL +soft_blockages' $(LOGS)/test_floorplan_check.out
	@echo "test-floorplan-check: failed as expected"
