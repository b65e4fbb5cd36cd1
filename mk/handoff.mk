# ============================================================================
# handoff.mk: bench figures, view consistency and the pin table
# ============================================================================

# Sign-off output and hand-off views; both can point at another build
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(BLOCK)
VIEWS_DIR      ?= $(BLOCK_DIR)/views
CLOCK_DIR      ?= $(REPORTS)
HANDOFF_PYTHON ?= python3
FIGURE_REPORT  := $(REPORTS)/bench_figures.rpt
VIEW_REPORT    := $(REPORTS)/view_check.rpt

FIGURES        := verdict_latency_cycles tree_step_cycles cycles_per_verdict \
                  session_turnaround_cycles
GATE_STARTS    := ones seed1 seed2 seed3
FIGURE_CASES   := tests/cases/figures

.PHONY: bench-figures test-figures-pass test-figures-fails view-check \
        test-view-check-fails pin-table check-pin-table test-pin-table-fails

# ----------------------------------------------------------------------------
# Bench figures of the final netlist
# ----------------------------------------------------------------------------
define bench_figures
$(HANDOFF_PYTHON) scripts/bench_figures.py --gate $(1)/gatesim/final --rtl $(1)/bench \
    --report $(2) --figures $(FIGURES) --starts $(GATE_STARTS)
endef

bench-figures:
	$(call bench_figures,$(SIGNOFF_OUT),$(FIGURE_REPORT))

test-figures-pass:
	@mkdir -p $(CHECKS)
	$(call bench_figures,$(FIGURE_CASES)/pass,$(CHECKS)/figures_pass.rpt) > $(CHECKS)/figures_pass.out
	@echo "test-figures-pass: every figure found and equal"

# Each fault of the damaged set must give its own message
test-figures-fails:
	@mkdir -p $(CHECKS)
	@if $(call bench_figures,$(FIGURE_CASES)/damaged,$(CHECKS)/figures_damaged.rpt) \
	        > $(CHECKS)/figures_damaged.out; then \
	    echo "test-figures-fails: the damaged logs passed"; exit 1; \
	fi
	grep -E "^FAIL .*unparsed figure line 'FIGURE session_turnaround_cycles" $(CHECKS)/figures_damaged.out
	grep -E '^FAIL run test=latency: tree_step_cycles differs between starts' $(CHECKS)/figures_damaged.out
	grep -E '^FAIL run test=workload: cycles_per_verdict missing from start seed3' $(CHECKS)/figures_damaged.out
	grep -E '^FAIL run test=order: no log from start seed1' $(CHECKS)/figures_damaged.out
	@echo "test-figures-fails: failed as expected"

# ----------------------------------------------------------------------------
# Hand-off views checked against each other
# ----------------------------------------------------------------------------
# KLayout's Python module reads the GDS labels; PYTHON_EXE names an
# interpreter that has it.
VIEW_PYTHON    ?= $(or $(PYTHON_EXE),python3)
BAD_VIEWS      := $(CHECKS)/bad_views

define check_views
$(VIEW_PYTHON) scripts/check_views.py --views $(1) --clocks $(CLOCK_DIR) --report $(2)
endef

view-check:
	$(call check_views,$(VIEWS_DIR),$(VIEW_REPORT))

# A pin moved to the south edge and a pin lost from one Liberty
test-view-check-fails:
	@mkdir -p $(CHECKS)
	$(HANDOFF_PYTHON) tests/cases/damage_views.py $(VIEWS_DIR) $(BAD_VIEWS)
	@if $(call check_views,$(BAD_VIEWS),$(CHECKS)/bad_views.rpt) > $(CHECKS)/bad_views.out; then \
	    echo "test-view-check-fails: the damaged views passed"; exit 1; \
	fi
	grep -E '^FAIL LEF: irq lies on south, the floorplan gives north' $(CHECKS)/bad_views.out
	grep -E '^FAIL LEF: 1 pins on the south edge' $(CHECKS)/bad_views.out
	grep -E '^FAIL GDS: label irq on met2 .* outside its LEF pin' $(CHECKS)/bad_views.out
	grep -E '^FAIL typ Liberty: 1 LEF pins missing: verdict_valid' $(CHECKS)/bad_views.out
	@echo "test-view-check-fails: failed as expected"

# ----------------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------------
# PIN_RUN names the run whose LEF the table is made from
PIN_TABLE      := doc/pin_table.rst
PIN_RUN        ?= run-6 (flow commit 0f9896e)
PIN_SECTION    := 3.2

pin-table:
	$(HANDOFF_PYTHON) scripts/pin_table.py $(VIEWS_DIR)/$(BLOCK).lef "$(PIN_RUN)" $(PIN_TABLE) $(PIN_SECTION)

check-pin-table:
	@mkdir -p $(CHECKS)
	$(HANDOFF_PYTHON) scripts/pin_table.py $(VIEWS_DIR)/$(BLOCK).lef "$(PIN_RUN)" $(CHECKS)/pin_table.rst $(PIN_SECTION)
	@diff -u $(PIN_TABLE) $(CHECKS)/pin_table.rst > $(CHECKS)/pin_table.diff \
	    || { echo "check-pin-table: $(PIN_TABLE) is not made from $(VIEWS_DIR)/$(BLOCK).lef, run make pin-table"; exit 1; }
	@echo "check-pin-table: $(PIN_TABLE) is current"

# The damaged views move irq to the south edge, so the table must differ
test-pin-table-fails:
	$(HANDOFF_PYTHON) tests/cases/damage_views.py $(VIEWS_DIR) $(BAD_VIEWS)
	@if $(MAKE) --no-print-directory check-pin-table VIEWS_DIR=$(BAD_VIEWS) > $(CHECKS)/pin_table_bad.out 2>&1; then \
	    echo "test-pin-table-fails: the table passed for the damaged LEF"; exit 1; \
	fi
	grep -E '^\+irq +met2 +1 ' $(CHECKS)/pin_table.diff
	@echo "test-pin-table-fails: failed as expected"
