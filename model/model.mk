# ============================================================================
# model.mk  Model checks of staging and release ordering
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := wds_messages wds_release_pipe

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# ============================================================================
# Verifier generation and compile
# ============================================================================

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ============================================================================
# Run
# ============================================================================

# A verifier that is stopped by the time limit has not completed, so it
# fails like one that reports an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.out 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 'error trace for' $(MODEL_BUILD)/$*.out >&2; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$*.out | sed 's/^[[:space:]]*/$*: /'; \
	echo "$*: exit status $$status after $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.out; then \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.out" >&2; exit 1; \
	fi
	@touch $@
