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
        test-view-check-fails pin-table check-pin-table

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
