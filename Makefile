# ============================================================================
# Makefile: build, test and sign-off of dpi_classifier
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/dpi_classifier.toml
# Cores for the sign-off run, so that it can share the machine with a flow run
SIGNOFF_JOBS ?= 8

.PHONY: all bench ci signoff handoff picture

all: place

include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
include mk/model.mk
include mk/handoff.mk
include mk/power.mk
include mk/picture.mk
include mk/interfaces.mk
include mk/eco.mk
include mk/eco_plan.mk
include mk/eco_backend.mk

# ----------------------------------------------------------------------------
# Function checks of the sign-off tool on the sources
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Sign-off of the whole level, from the sources to GDS
# ----------------------------------------------------------------------------
# Every part runs even when an earlier one fails, and the target fails at the
# end if any did. The flow's own checks stand where the sign-off tool has no
# check: scan shift through every chain, the scan inputs' loads, the
# four-state reset check, the clock reports, the worst slack of each
# interface, the power by cell group, the floorplan targets, the bench figures
# of the final netlist, the agreement of the hand-off views and the pin table
# of the integration notes. The verdict of all parts is printed last.
FINAL_NETLIST := $(BLOCK_DIR)/6_final.v

signoff: finish views
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory bench-figures || status=1; \
	python3 scripts/path_excerpt.py $(BUILD)/signoff/$(BLOCK)/timing 10 \
	    > $(REPORTS)/worst_paths.rpt || status=1; \
	cat $(REPORTS)/worst_paths.rpt; \
	$(MAKE) --no-print-directory scan-check NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-input-check || status=1; \
	$(MAKE) --no-print-directory four-state-check NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory clock-targets || status=1; \
	$(MAKE) --no-print-directory interface-slack || status=1; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	$(MAKE) --no-print-directory ci-floorplan || status=1; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory check-pin-table || status=1; \
	echo "signoff: base $$( ((status)) && echo FAIL || echo PASS )"; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views and the layout picture
# ----------------------------------------------------------------------------
handoff: finish views
	@status=0; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory check-pin-table || status=1; \
	exit $$status

picture: $(FINAL_GDS)
	klayout -zz -r scripts/layout_picture.py -rd layout=$(FINAL_GDS) -rd out=runs/layout.png -rd width=1000
