# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := replay_messages replay_pipeline

.PHONY: model clean
.DELETE_ON_ERROR:
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or reports an error fails, and its output is kept,
# with the counterexample, as <model>.out.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "model: checking $*"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$*.out 2>&1 && grep -q "No error found" $(BUILD)/$*.out; then \
	  mv $(BUILD)/$*.out $@; \
	else \
	  tail -60 $(BUILD)/$*.out; echo "model: $* FAILED, see $(BUILD)/$*.out"; exit 1; \
	fi
	@grep -E "states, .* rules fired" $@ | sed 's/^[[:space:]]*/model: $*: /'

clean:
	rm -rf $(BUILD)
