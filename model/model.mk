# =============================================================================
# model.mk    Murphi protocol models, run by make model
# =============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_NAMES   := messages pipeline

# The pipeline model has a clock rule that is always enabled, so only the
# message model can use the checker's own deadlock detection.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := off

.PHONY: model model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

model-tools:
	@command -v rumur >/dev/null 2>&1 || \
	  apt-get install -y rumur >/dev/null 2>&1 || \
	  { apt-get update >/dev/null 2>&1 && apt-get install -y rumur >/dev/null 2>&1; } || \
	  { echo "make model: rumur is not installed and apt-get could not install it" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -w -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A failing run keeps its trace in the .fail file and leaves no log, so the
# next make runs it again.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $(MODEL_BUILD)/$*.fail
	./$< > $(MODEL_BUILD)/$*.fail 2>&1 || \
	  { grep -A3 'error trace for' $(MODEL_BUILD)/$*.fail; tail -n 3 $(MODEL_BUILD)/$*.fail; \
	    echo "make model: $* failed, trace in $(MODEL_BUILD)/$*.fail" >&2; exit 1; }
	mv $(MODEL_BUILD)/$*.fail $@
	@echo "$*: $$(grep -E 'states, .* rules fired' $@ | sed 's/^[[:space:]]*//')"
