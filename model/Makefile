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

# A run that times out or reports an error fails.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "model: checking $*"
	@timeout $(TIME_LIMIT) $< > $@ 2>&1 || { tail -60 $@; echo "model: $* FAILED"; exit 1; }
	@grep -q "No error found" $@ || { tail -60 $@; echo "model: $* FAILED"; exit 1; }
	@grep -E "states, .* rules fired" $@ | sed 's/^[[:space:]]*/model: $*: /'

clean:
	rm -rf $(BUILD)
