MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_NAMES ?= wtb_link wtb_tracker
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model

# a verifier that stops on its time limit or prints no verdict fails like one that finds an error
model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the rumur package" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A 2 "^State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -m 5 -i "error\|failed\|deadlock" $(MODEL_BUILD)/$$name.log >&2 || true; \
	    echo "model: $$name FAILED (exit $$status, log $(MODEL_BUILD)/$$name.log)" >&2; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done
