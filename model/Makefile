# Protocol models and directed cases

SHELL := /usr/bin/env bash
.DELETE_ON_ERROR:

RUMUR ?= rumur
CC := cc
THREADS ?= 4
TIME_LIMIT ?= 300
PYTHON ?= python3
BUILD := $(abspath $(CURDIR)/../build/model)
MODELS := link pipeline
CASES := ../tests/cases/directed.hex

.PHONY: model $(MODELS:%=run-%) cases selftest clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

model: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

# Generate and compile the verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier under the time limit; an error, a deadlock or a time-out fails
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "model $*: checking, at most $(TIME_LIMIT) s on $(THREADS) threads"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	  grep -E 'error trace|Assertion failed|invariant .* failed|liveness .* violated|deadlock' $(BUILD)/$*.log | head -5; \
	  grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "model $*: FAIL (exit $$status), trace in $(BUILD)/$*.log"; exit 1; fi; \
	  echo "model $*: pass"

# Directed case file from the reference model
cases:
	$(PYTHON) gen_cases.py --output $(CASES)

selftest:
	$(PYTHON) tcu_model.py --selftest

clean:
	rm -rf $(BUILD)
