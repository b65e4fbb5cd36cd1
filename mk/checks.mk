# ============================================================================
# checks.mk: scan and reset X checks on netlists and databases
# ============================================================================

CHECKS         := $(BUILD)/checks
CHAIN_REPORT   := $(BLOCK_DIR)/reports/3_scan_chains.rpt
PLACE_NETLIST  := $(CHECKS)/3_place.v
SCAN_NETLIST   := $(or $(NETLIST),$(PLACE_NETLIST))
X_NETLIST      := $(or $(NETLIST),$(SYNTH))
INPUT_CHECK_DB := $(or $(CHECK_DB),$(BLOCK_DIR)/6_final.odb)
CHECK_PYTHON   := python3

# The floorplan stage reads NETLIST from the environment, so a netlist chosen
# here for a check must not reach a flow stage that make rebuilds on the way.
# The placement and floorplan checks read CHECK_DB in the same way.
unexport NETLIST
unexport CHECK_DB

.PHONY: scan-check four-state-check scan-input-check test-scan-check-fails \
        test-four-state-fails test-scan-input-check

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
$(PLACE_NETLIST): $(PLACE) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(PLACE) CHECK_NETLIST=$@ openroad -exit -no_init -threads 2 \
	    -log $(CHECKS)/write_netlist.log tests/scan/write_netlist.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
scan-check: $(SCAN_NETLIST)
	tests/scan/check_scan.sh $(SCAN_NETLIST) $(CHAIN_REPORT) $(CHECKS)/scan

four-state-check: $(X_NETLIST)
	tests/four_state/check_four_state.sh $(X_NETLIST) $(CHECKS)/four_state

# The functional SDC's false path from scan_in holds only while this passes.
# CHECK_DB=$(PLACE) runs it on the placed database.
scan-input-check:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(INPUT_CHECK_DB) timeout 600 openroad -exit -no_init -threads 2 \
	    -log $(CHECKS)/scan_inputs_$(basename $(notdir $(INPUT_CHECK_DB))).log \
	    tests/scan/check_scan_inputs.tcl

# ----------------------------------------------------------------------------
# Checks on damaged netlists
# ----------------------------------------------------------------------------
# Each fault must fail the scan check with its own message: a tied scan data
# pin breaks a chain, a bypassed flop shortens one, and a flop moved to hclk
# stalls its chain when clk shifts alone.
SCAN_FAULT_open  := no delay traces the chain
SCAN_FAULT_skip  := length [0-9 ]+ found, [0-9]+ expected
SCAN_FAULT_cross := FAIL clk-only chain .* no delay traces the chain

test-scan-check-fails: $(SCAN_NETLIST)
	@for fault in open skip cross; do \
	    $(CHECK_PYTHON) tests/cases/damage_scan_netlist.py $$fault $(SCAN_NETLIST) \
	        $(CHECKS)/scan_$$fault.v || exit 1; \
	    if tests/scan/check_scan.sh $(CHECKS)/scan_$$fault.v $(CHAIN_REPORT) \
	            $(CHECKS)/scan_$$fault > $(CHECKS)/scan_$$fault.out 2>&1; then \
	        echo "test-scan-check-fails: the $$fault netlist passed"; exit 1; \
	    fi; \
	    case $$fault in \
	        open)  pattern='$(SCAN_FAULT_open)' ;; \
	        skip)  pattern='$(SCAN_FAULT_skip)' ;; \
	        cross) pattern='$(SCAN_FAULT_cross)' ;; \
	    esac; \
	    grep -E "$$pattern" $(CHECKS)/scan_$$fault.out \
	        || { echo "test-scan-check-fails: $$fault failed for another reason"; exit 1; }; \
	done
	@echo "test-scan-check-fails: every damaged netlist failed as expected"

# The scan input check must fail once a flop's D input shares scan_in[5]
SCAN_INPUT_FAULT_DB := $(CHECKS)/scan_input_functional.odb

test-scan-input-check: $(PLACE)
	@mkdir -p $(CHECKS)
	IN_DB=$(PLACE) OUT_DB=$(SCAN_INPUT_FAULT_DB) timeout 600 openroad -exit -no_init -threads 2 \
	    -log $(CHECKS)/scan_input_functional.log tests/cases/scan_input_functional.tcl
	@if CHECK_DB=$(SCAN_INPUT_FAULT_DB) timeout 600 openroad -exit -no_init -threads 2 \
	        tests/scan/check_scan_inputs.tcl > $(CHECKS)/scan_input_functional.out 2>&1; then \
	    echo "test-scan-input-check: the damaged database passed"; exit 1; \
	fi
	grep -F 'FAIL scan_in[5]: u_adu_parser.beat_byte[96]$$_DFF_P_/D ' $(CHECKS)/scan_input_functional.out
	@test "$$(grep -c '^PASS scan_in' $(CHECKS)/scan_input_functional.out)" -eq 7 \
	    || { echo "test-scan-input-check: another port failed too"; exit 1; }
	@echo "test-scan-input-check: failed as expected"

# ahb_hreadyout holds its value while the bus is idle, so an X from a lost
# set stays visible. The other control outputs are reloaded before the
# check window opens.
test-four-state-fails: $(X_NETLIST)
	$(CHECK_PYTHON) tests/cases/drop_output_reset.py ahb_hreadyout $(X_NETLIST) \
	    $(CHECKS)/unreset_hreadyout.v
	@if tests/four_state/check_four_state.sh $(CHECKS)/unreset_hreadyout.v \
	        $(CHECKS)/unreset_hreadyout > $(CHECKS)/unreset_hreadyout.out 2>&1; then \
	    echo "test-four-state-fails: the unreset netlist passed"; exit 1; \
	fi
	grep -m1 '^FAIL ahb_hreadyout is x' $(CHECKS)/unreset_hreadyout.out
	@echo "test-four-state-fails: failed as expected"

# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------
# Register groups against the floorplan's regions, for the block plan
REGION_DB ?= $(BLOCK_DIR)/6_final.odb

.PHONY: region-report
region-report:
	@mkdir -p $(REPORTS)
	REGION_DB=$(REGION_DB) timeout 600 openroad -exit -no_init -threads 2 scripts/region_report.tcl | tee $(REPORTS)/regions.rpt; \
	    exit $${PIPESTATUS[0]}
