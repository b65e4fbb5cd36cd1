# ============================================================================
# Makefile: build, test and sign-off of dpi_classifier
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/dpi_classifier.toml

.PHONY: all bench ci signoff

all: place

include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
include mk/model.mk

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
