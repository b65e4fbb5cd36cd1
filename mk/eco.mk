# ============================================================================
# eco.mk: metal-only functional change on the release 1.2 layout
# ============================================================================

ECO_PATCH   := eco/node_pair.patch
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_CONFIG  := signoff/dpi_classifier_eco.toml
ECO_BLOCK   := $(BUILD)/$(BLOCK)_eco
ECO_STAMPS  := $(ECO_BLOCK)/stamps

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The patch is applied to a copy, so that rtl/ and tb/ stay those of the
# frozen layout. The copy's manifest names its files from the project root,
# as the sign-off tool reads every path.
ECO_INPUTS  := $(ECO_PATCH) design.json $(RTL) $(shell jq -r '.bench.files[]' design.json)

$(ECO_STAMPS)/source.sha: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	jq --arg root $(ECO_SRC)/ \
	    '.files |= map($$root + .) | .bench.files |= map($$root + .) | .model = $$root + .model' \
	    $(ECO_SRC)/design.json > $@
