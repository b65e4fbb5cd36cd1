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

# ----------------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------------
# The stage script of the frozen flow runs in the patched copy, which holds
# links to the flow and the kit copies, so that its settings are those of
# release 1.2 and only the RTL differs.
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

# ----------------------------------------------------------------------------
# New bench cases alone, on the release 1.2 RTL and on the patched RTL
# ----------------------------------------------------------------------------
# Each case of the defect must fail on the unpatched RTL. The lo > hi walk
# and the session words describe behaviour that 1.2 already had, so they
# pass there. Every case must pass on the patched RTL.
ECO_CASES_FAIL := half_written high_first interleaved between_pair unpaired_low staged_reset \
                  write_across_reset
ECO_CASES_PASS := session_words low_above_high
ECO_CASES      := $(ECO_CASES_FAIL) $(ECO_CASES_PASS)
ECO_CASE_RUNS  := $(ECO_DIR)/cases

.PHONY: eco-cases
eco-cases: $(ECO_DESIGN)
	@mkdir -p $(ECO_CASE_RUNS)
	jq --arg root $(ECO_SRC)/ --arg cases "$(ECO_CASES)" \
	    '.bench.files |= map($$root + .) | .model = $$root + .model | .bench.seconds = 120 | .bench.plusargs = ($$cases | split(" ") | map("+test=" + .))' \
	    design.json > $(ECO_CASE_RUNS)/rtl_1.2.json
	jq --arg cases "$(ECO_CASES)" '.bench.seconds = 120 | .bench.plusargs = ($$cases | split(" ") | map("+test=" + .))' \
	    $(ECO_DESIGN) > $(ECO_CASE_RUNS)/rtl_1.2.1.json
	for rtl in 1.2 1.2.1; do \
	    signoff run $(ECO_CONFIG) -D eco_design=$(ECO_CASE_RUNS)/rtl_$$rtl.json --only bench -j $(SIGNOFF_JOBS) \
	        --out $(ECO_CASE_RUNS)/rtl_$$rtl > $(ECO_CASE_RUNS)/rtl_$$rtl.log 2>&1; \
	done; true
	@status=0; \
	for rtl in 1.2 1.2.1; do \
	    for test in $(ECO_CASES); do \
	        log=$(ECO_CASE_RUNS)/rtl_$$rtl/bench/run.test=$$test.log; \
	        if [ ! -s $$log ]; then echo "FAIL  $$test on $$rtl: no log"; status=1; continue; fi; \
	        if grep -q '^BENCH PASS' $$log; then result=pass; \
	        elif grep -q '^ERROR at' $$log; then result=fail; \
	        else echo "FAIL  $$test on $$rtl: no verdict in $$log"; status=1; continue; fi; \
	        want=pass; \
	        case "$$rtl: $(ECO_CASES_FAIL) " in "1.2:"*" $$test "*) want=fail;; esac; \
	        first=$$(grep -m1 '^ERROR at' $$log | cut -c1-110); \
	        printf '%-5s %-20s %-4s on %-6s (expected %s) %s\n' \
	            $$([ $$result = $$want ] && echo PASS || echo FAIL) $$test $$result $$rtl $$want "$$first"; \
	    done; \
	done | tee $(ECO_CASE_RUNS)/cases.rpt; \
	! grep -q '^FAIL' $(ECO_CASE_RUNS)/cases.rpt
