# ============================================================================
# interfaces.mk: worst port slack of each interface
# ============================================================================

INTERFACE_DB       ?= $(BLOCK_DIR)/6_final.odb
INTERFACE_SPEF     ?= $(BLOCK_DIR)/spef
INTERFACE_REPORT   ?= $(REPORTS)/6_final_interfaces.rpt
INTERFACE_THREADS  ?= 4
INTERFACE_TIMEOUT  ?= 900
INTERFACE_OPENROAD := timeout $(INTERFACE_TIMEOUT) openroad -exit -no_init -threads $(INTERFACE_THREADS)
INTERFACE_RUNS     := slow:func slow:shift fast:func fast:shift
INTERFACE_PARTS    := $(foreach run,$(subst :,_,$(INTERFACE_RUNS)),$(basename $(INTERFACE_REPORT))_$(run).rpt)

.PHONY: interface-slack

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, each corner and mode in
# its own session, on the SPEF that the finish stage extracts for the final
# database. No prerequisites, so that a report of another build folder never
# starts a stage. Old reports are removed first, so that a failed session
# leaves no table behind.
interface-slack:
	@mkdir -p $(dir $(INTERFACE_REPORT)) $(LOGS)
	rm -f $(INTERFACE_REPORT) $(INTERFACE_PARTS)
	for run in $(INTERFACE_RUNS); do \
	    corner=$${run%:*}; mode=$${run#*:}; \
	    part=$(basename $(INTERFACE_REPORT))_$${corner}_$$mode.rpt; \
	    SLACK_DB=$(INTERFACE_DB) SLACK_SPEF=$(INTERFACE_SPEF)/$$corner.spef \
	    CORNER=$$corner MODE=$$mode REPORT=$$part THREADS=$(INTERFACE_THREADS) \
	        $(INTERFACE_OPENROAD) -log $(LOGS)/interfaces_$${corner}_$$mode.log \
	        scripts/interface_slack.tcl || exit 1; \
	done
	python3 scripts/interface_table.py $(INTERFACE_REPORT) $(INTERFACE_PARTS)
