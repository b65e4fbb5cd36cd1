# ============================================================================
# model.mk: Murphi models of the session order, built and run
# ============================================================================

MODEL_SRC     := model
MODEL_DIR     := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_TIMEOUT := 300

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Each safe configuration must end with no error and every cover hit.
MODEL_SAFE := session_messages session_pipeline session_pipeline_v3

# Each unsafe variant must stop on the property named below. They run on one
# thread without symmetry reduction, so the trace is a shortest one and
# names the sessions as they were.
MODEL_UNSAFE := session_messages_v1 session_pipeline_v1 session_pipeline_v2 \
                session_pipeline_v4 session_pipeline_v5 session_pipeline_v6

EXPECT_session_messages_v1 := invariant "data: settled entry equals the history" failed
EXPECT_session_pipeline_v1 := order: record out of acceptance order
EXPECT_session_pipeline_v2 := invariant "data: settled entry equals the sequential result" failed
EXPECT_session_pipeline_v4 := invariant "data: settled entry equals the sequential result" failed
EXPECT_session_pipeline_v5 := invariant "data: settled entry equals the sequential result" failed
EXPECT_session_pipeline_v6 := invariant "data: settled entry equals the sequential result" failed

SAFE_FLAGS   := --threads 4
UNSAFE_FLAGS := --threads 1 --symmetry-reduction off

.PHONY: model model-tool model-clean FORCE

MODEL_ALL := $(MODEL_SAFE) $(MODEL_UNSAFE)
.SECONDARY: $(foreach name,$(MODEL_ALL),$(addprefix $(MODEL_DIR)/$(name),.m .c .bin))

model: $(MODEL_SAFE:%=$(MODEL_DIR)/%.pass) $(MODEL_UNSAFE:%=$(MODEL_DIR)/%.cex)
	@echo "model: all safe configurations passed, all unsafe variants failed as expected"

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; \
	  exit 1; }

model-clean:
	rm -rf $(MODEL_DIR)

# ----------------------------------------------------------------------------
# Sources and variants
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.m: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# The variant number replaces the VARIANT constant, and a source whose
# constant line has moved fails here rather than checking the plan twice.
$(MODEL_DIR)/session_messages_v%.m: $(MODEL_SRC)/session_messages.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  VARIANT *: \)0;/\1$*;/' $< > $@
	grep -q '^  VARIANT *: $*;' $@

$(MODEL_DIR)/session_pipeline_v%.m: $(MODEL_SRC)/session_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  VARIANT *: \)0;/\1$*;/' $< > $@
	grep -q '^  VARIANT *: $*;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_SAFE:%=$(MODEL_DIR)/%.c): RUMUR_FLAGS = $(SAFE_FLAGS)
$(MODEL_UNSAFE:%=$(MODEL_DIR)/%.c): RUMUR_FLAGS = $(UNSAFE_FLAGS)

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tool
	$(RUMUR) --quiet $(RUMUR_FLAGS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A time-out, a crash or a missing summary line fails the run.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin FORCE
	@rm -f $@
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired|cover ' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/  /'; \
	echo "  exit $$rc, $$((end - start)) s wall"; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_DIR)/$*.log | sed 's/^/  /'; \
	  echo "model: $* FAILED, see $(MODEL_DIR)/$*.log" >&2; exit 1; \
	fi
	@touch $@

$(MODEL_DIR)/%.cex: $(MODEL_DIR)/%.bin FORCE
	@rm -f $@
	@echo "model: checking unsafe $*"
	@timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/  /'; \
	steps=$$(grep -c '^Rule ' $(MODEL_DIR)/$*.log); \
	echo "  exit $$rc, trace of $$steps steps"; \
	if [ $$rc -ne 1 ] || ! grep -qF '$(EXPECT_$*)' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* gave no counterexample on '$(EXPECT_$*)'" >&2; exit 1; \
	fi
	@grep -F '$(EXPECT_$*)' $(MODEL_DIR)/$*.log | head -1 | sed 's/^[[:space:]]*/  found: /'
	@touch $@
