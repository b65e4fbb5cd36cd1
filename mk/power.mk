# ============================================================================
# power.mk: sign-off power split by cell group
# ============================================================================

POWER_SIGNOFF  ?= $(BUILD)/signoff/$(BLOCK)
POWER_TABLE    ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_JSON     ?= $(POWER_SIGNOFF)/report.json
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_LIMITS   ?= signoff/$(BLOCK).limits.toml
POWER_DB       ?= $(BLOCK_DIR)/6_final.odb
POWER_REPORT   ?= $(BLOCK_DIR)/reports/power_groups.rpt
POWER_THREADS  ?= 2
POWER_TIMEOUT  ?= 600
POWER_OPENROAD := timeout $(POWER_TIMEOUT) openroad -exit -no_init -threads $(POWER_THREADS)

POWER_CASES    := tests/cases/power
POWER_CASE_DIR := $(BUILD)/power_cases
POWER_CASE_DB  := $(POWER_CASE_DIR)/case.odb

.PHONY: power-groups test-power-groups

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# No prerequisites on the sign-off run, so that a report of another build
# folder never starts one.
power-groups:
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_TABLE=$(POWER_TABLE) POWER_JSON=$(POWER_JSON) POWER_LIMITS=$(POWER_LIMITS) \
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_REPORT) \
	POWER_THREADS=$(POWER_THREADS) \
	    $(POWER_OPENROAD) tests/power/power_groups.tcl

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
$(POWER_CASE_DB): $(POWER_CASES)/case.def $(POWER_CASES)/make_case_db.tcl
	@mkdir -p $(@D)
	CASE_DB=$@ $(POWER_OPENROAD) -log $(POWER_CASE_DIR)/case_db.log \
	    $(POWER_CASES)/make_case_db.tcl

# Each case is a table, a report.json and the message it must fail with.
# The good case must pass first, so that every failure comes from the one
# input that was damaged.
POWER_CASE_good         := good.tsv good.json
POWER_CASE_unknown_cell := unknown_cell.tsv good.json no group takes cell sky130_fd_sc_hd__lpflow_isobufsrc_1
POWER_CASE_truncated    := truncated.tsv good.json line 15 of .* does not add up
POWER_CASE_unparsed     := unparsed.tsv good.json line 5 of .* has 4 fields
POWER_CASE_not_a_number := not_a_number.tsv good.json line 5 of .* not a number
POWER_CASE_stranger     := stranger.tsv good.json instance u_data_old of the table is not in the database
POWER_CASE_missing      := absent.tsv good.json missing input .*absent.tsv
POWER_CASE_short        := good.tsv short.json groups add up to 7.867 mW, sign-off has 7.367 mW
POWER_CASE_no_area      := good.tsv no_area.json no figures/core_area_um2 in .*no_area.json

define power_case
POWER_TABLE=$(POWER_CASES)/$(word 1,$(POWER_CASE_$(1))) \
POWER_JSON=$(POWER_CASES)/$(word 2,$(POWER_CASE_$(1))) \
POWER_LIMITS=$(POWER_CASES)/limits.toml POWER_DB=$(POWER_CASE_DB) \
POWER_ACTIVITY=$(POWER_CASES)/activity.tcl POWER_REPORT=$(POWER_CASE_DIR)/$(1).rpt \
    $(POWER_OPENROAD) tests/power/power_groups.tcl > $(POWER_CASE_DIR)/$(1).out 2>&1
endef

define power_fails
	@if $(call power_case,$(1)); then echo "test-power-groups: the $(1) case passed"; exit 1; fi
	@grep -E '^FAIL power_groups: $(wordlist 3,99,$(POWER_CASE_$(1)))' $(POWER_CASE_DIR)/$(1).out \
	    || { echo "test-power-groups: the $(1) case failed for another reason"; exit 1; }

endef

POWER_BAD_CASES := unknown_cell truncated unparsed not_a_number stranger missing short no_area

test-power-groups: $(POWER_CASE_DB)
	@$(call power_case,good) || { cat $(POWER_CASE_DIR)/good.out; \
	    echo "test-power-groups: the good case failed"; exit 1; }
	@grep -E '^flip-flops behind a gate: 1 of 3 ' $(POWER_CASE_DIR)/good.rpt
	@grep -E '^spare cells +3 +0\.0000 +0\.0000 +0\.0000 +0\.0000$$' $(POWER_CASE_DIR)/good.rpt
	@grep -E '^spare cells: 3 cells, 33\.78 um2 \(0\.0094 % of the core area, 21\.4286 % of the standard-cell area\), 0\.000 mW, of which leakage 0\.000 mW$$' \
	    $(POWER_CASE_DIR)/good.rpt
	@grep -E '^sky130_fd_sc_hd__sdfxtp_1 +1 +26\.28 +1000\.000 +0\.000 +5000\.000 +6000\.000$$' $(POWER_CASE_DIR)/good.rpt
	@grep -E '^all spare cells +3 +33\.78 +1000\.000 +0\.000 +7001\.000 +8001\.000$$' $(POWER_CASE_DIR)/good.rpt
	$(foreach case,$(POWER_BAD_CASES),$(call power_fails,$(case)))
	@echo "test-power-groups: every bad input failed as expected"

