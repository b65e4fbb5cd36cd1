# ============================================================================
# eco.mk: metal-only functional change on the released layout
# ============================================================================

# The change is named on the command line, for example
# make eco-plan ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/NAME.toml
ECO_PATCH   ?=
ECO_CONFIG  ?=
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_BLOCK   := $(BUILD)/$(BLOCK)_eco
ECO_STAMPS  := $(ECO_BLOCK)/stamps

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Change given
# ----------------------------------------------------------------------------
# Checked as make reads its goals, so that no stage starts without a change
ECO_GOALS := eco-source eco-synth eco-plan eco-apply eco-gds eco-views eco-timing eco-spares \
             eco-mask-check eco-signoff $(ECO_DIR)/% $(ECO_BLOCK)/%

ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_PATCH)),)
$(error no change given: ECO_PATCH='$(ECO_PATCH)' names no patch file, give it as ECO_PATCH=eco/NAME.patch)
endif
endif
ifneq ($(filter eco-signoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error eco-signoff: no sign-off configuration given: ECO_CONFIG='$(ECO_CONFIG)' names no file, give it as ECO_CONFIG=signoff/NAME.toml)
endif
endif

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

# ----------------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------------
# The stage script of the frozen flow runs in the patched copy, which holds
# links to the flow and the kit copies, so that its settings are those of
# the base layout and only the RTL differs.
ECO_SYNTH := $(ECO_BLOCK)/1_synth.v

$(eval $(call content_stamp,eco_synth,$(ECO_DESIGN) flow/stages/1_synth.tcl $(SETUP) $(KIT_COPIES)))
$(STAMPS)/eco_synth.sha: $(ECO_DESIGN)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_BLOCK)/logs $(ECO_SRC)/build
	ln -sfn $(CURDIR)/flow $(ECO_SRC)/flow
	ln -sfn $(CURDIR)/$(BUILD)/kit $(ECO_SRC)/build/kit
	cd $(ECO_SRC) && $(YOSYS) -l $(CURDIR)/$(ECO_BLOCK)/logs/1_synth.log -c flow/stages/1_synth.tcl
	cp $(ECO_SRC)/build/$(BLOCK)/1_synth.v $@
	cp $(ECO_SRC)/build/$(BLOCK)/reports/synth_stat.txt $(ECO_BLOCK)/synth_stat.txt
