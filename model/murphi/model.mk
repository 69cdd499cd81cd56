BUILD ?= build
MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := cache_messages lookup_pipeline
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that times out, stops early or leaves no verdict fails
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1 > $@
	cat $@
