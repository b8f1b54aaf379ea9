# Murphi models

BUILD ?= ../build/model
THREADS ?= 4
MEMORY_KB ?= 8000000
TIME_LIMIT ?= 300
MODELS := slot_protocol pipeline

SHELL := /bin/bash

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# Generate and compile each verifier
$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier under a memory and time limit; the verifier exits non-zero
# on a failed check
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@ulimit -v $(MEMORY_KB); \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	  echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; \
	  grep -v 'thread [0-9]*:' $(BUILD)/$@.log | grep -E 'error|Assertion|Invariant|Liveness|deadlock|states,' ; \
	  if [ $$status -ne 0 ]; then echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; fi; \
	  grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: no result in $(BUILD)/$@.log"; exit 1; }
