# ============================================================================
# eco_plan.mk: spare-cell ECO plan and its proof
# ============================================================================

ECO_BASE_DIR     ?= $(BLOCK_DIR)
ECO_BASE_DB      ?= $(ECO_BASE_DIR)/6_final.odb
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/6_final.v
ECO_BASE_SYNTH   ?= $(ECO_BASE_DIR)/1_synth.v
ECO_SPARES       ?= $(ECO_BASE_DIR)/reports/3_place_spares.csv

ECO_LIBERTY      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                    $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
ECO_PLANNER      := $(wildcard flow/eco/*.py)
ECO_TRANSITION   := $(shell awk '/^set_max_transition/ {print $$2}' constraints/dpi_classifier_ports.sdc)
ECO_POSITIONS    := $(ECO_BLOCK)/eco_positions.csv
ECO_PLAN_FILE    := $(ECO_BLOCK)/eco_plan.tcl

.PHONY: eco-plan test-eco-plan test-eco-loads

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The layout netlist and the spare list are written with the final and
# placed databases
$(ECO_BASE_NETLIST): $(ECO_BASE_DB) ;
$(ECO_SPARES): $(PLACE) ;

$(eval $(call content_stamp,eco_positions,$(ECO_BASE_DB) flow/eco/positions.tcl))
$(eval $(call content_stamp,eco_plan,$(ECO_BASE_NETLIST) $(ECO_BASE_SYNTH) $(ECO_SYNTH) $(ECO_SPARES) $(ECO_POSITIONS) $(ECO_PLANNER) $(ECO_LIBERTY)))

eco-plan: $(ECO_PLAN_FILE)

$(ECO_POSITIONS): $(STAMPS)/eco_positions.sha
	@mkdir -p $(@D)/logs
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_POSITIONS=$@ $(OPENROAD) \
	    -log $(ECO_BLOCK)/logs/eco_positions.log flow/eco/positions.tcl

# The planner proves the plan it writes and fails when the proof does not
# pass or a net's predicted load exceeds its driver's limit
# (reports/eco_loads.rpt), so a plan file that make keeps has passed both.
$(ECO_PLAN_FILE): $(STAMPS)/eco_plan.sha
	@mkdir -p $(ECO_BLOCK)/logs
	rm -f $@
	python3 flow/eco/plan.py \
	    --liberty $(ECO_LIBERTY) \
	    --base $(ECO_BASE_NETLIST) \
	    --base-synth $(ECO_BASE_SYNTH) \
	    --target $(ECO_SYNTH) \
	    --positions $(ECO_POSITIONS) \
	    --spares $(ECO_SPARES) \
	    --max-transition $(ECO_TRANSITION) \
	    --out $(ECO_BLOCK) 2>&1 | tee $(ECO_BLOCK)/logs/eco_plan.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then mv -f $@ $@.failed 2>/dev/null; exit $$status; fi

# ----------------------------------------------------------------------------
# Proof test
# ----------------------------------------------------------------------------
# On synthesized netlists, so that no layout database is needed. The test
# change gives back release 1.2's AHB slave and is built apart from any real
# change. Its netlist must pass with a plan that changes nothing and fail at
# the one flop that a wrong plan breaks. The base netlist must fail.
ECO_TEST_PATCH := tests/cases/eco_node_pair_reverse.patch
ECO_TEST_BLOCK := $(BUILD)/$(BLOCK)_eco_test
ECO_TEST_SYNTH := $(ECO_TEST_BLOCK)/1_synth.v
ECO_PROVE_TEST := $(ECO_TEST_BLOCK)/test_prove
ECO_PROVE      := python3 flow/eco/prove.py --liberty $(ECO_LIBERTY) --target $(ECO_TEST_SYNTH) \
                  --work $(ECO_PROVE_TEST)

test-eco-plan: $(SYNTH)
	$(MAKE) --no-print-directory eco-synth ECO_PATCH=$(ECO_TEST_PATCH) \
	    ECO_DIR=$(BUILD)/eco_test ECO_BLOCK=$(ECO_TEST_BLOCK)
	@mkdir -p $(ECO_PROVE_TEST)
	$(ECO_PROVE) --base $(ECO_TEST_SYNTH) --plan tests/cases/eco_plan_same.tcl > $(ECO_PROVE_TEST)/same.out 2>&1 \
	    || { cat $(ECO_PROVE_TEST)/same.out; exit 1; }
	grep -E '^eco-prove: PASS [0-9]+ compare points equivalent' $(ECO_PROVE_TEST)/same.out
	@if $(ECO_PROVE) --base $(ECO_TEST_SYNTH) --plan tests/cases/eco_plan_wrong.tcl \
	        > $(ECO_PROVE_TEST)/wrong.out 2>&1; then \
	    echo "test-eco-plan: the wrong plan passed the proof"; exit 1; \
	fi
	grep -E '^eco-prove: FAIL not equivalent at d:u_ahb_slave.stage_session\$$_DFFE_PP_ ' $(ECO_PROVE_TEST)/wrong.out
	@if $(ECO_PROVE) --base $(SYNTH) --plan tests/cases/eco_plan_same.tcl \
	        > $(ECO_PROVE_TEST)/base.out 2>&1; then \
	    echo "test-eco-plan: the base netlist passed the proof"; exit 1; \
	fi
	grep -E '^eco-prove: FAIL not equivalent at ' $(ECO_PROVE_TEST)/base.out
	@echo "test-eco-plan: failed as expected"

# ----------------------------------------------------------------------------
# Load check test
# ----------------------------------------------------------------------------
# A far spare input on a nor3_1 output must fail, and the same input on the
# net's buf_2 copy must pass.
ECO_LOADS_CASES := tests/cases/eco_loads
ECO_LOADS_TEST  := $(ECO_BLOCK)/test_loads
ECO_LOADS       := python3 flow/eco/loads.py --liberty $(word 1,$(ECO_LIBERTY)) \
                   --base $(ECO_LOADS_CASES)/netlist.v --positions $(ECO_LOADS_CASES)/positions.csv \
                   --max-transition $(ECO_TRANSITION)

test-eco-loads:
	@mkdir -p $(ECO_LOADS_TEST)
	$(ECO_LOADS) --plan $(ECO_LOADS_CASES)/buffered.tcl --report $(ECO_LOADS_TEST)/buffered.rpt \
	    > $(ECO_LOADS_TEST)/buffered.out 2>&1 || { cat $(ECO_LOADS_TEST)/buffered.out; exit 1; }
	grep -E '^eco-loads: PASS 1 nets' $(ECO_LOADS_TEST)/buffered.out
	@if $(ECO_LOADS) --plan $(ECO_LOADS_CASES)/weak.tcl --report $(ECO_LOADS_TEST)/weak.rpt \
	        > $(ECO_LOADS_TEST)/weak.out 2>&1; then \
	    echo "test-eco-loads: the weak driver passed"; exit 1; \
	fi
	grep -E '^eco-loads: FAIL weak_out: predicted [0-9.]+ fF against [0-9.]+ fF of weak/Y' $(ECO_LOADS_TEST)/weak.out
	@echo "test-eco-loads: failed as expected"
