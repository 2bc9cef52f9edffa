SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_BUILD ?= build/ci

include flow/flow.mk
include model/model.mk

.PHONY: help
help:
	@echo "make ci          the checks that run on every landing (about 20 minutes)"
	@echo "make bench       the bench of both levels under signoff"
	@echo "make model       the Murphi models of the protocol (needs rumur)"

# bench, coverage and mutants need only the sources
.PHONY: bench ci-function ci-function-top ci-function-chan
bench:
	$(SIGNOFF) run signoff/wtb_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_BUILD)/top-bench
	$(SIGNOFF) run signoff/wtb_chan.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_BUILD)/chan-bench

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
ci-function-top:
	$(SIGNOFF) run signoff/wtb_top.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_BUILD)/top-function
ci-function-chan:
	$(SIGNOFF) run signoff/wtb_chan.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_BUILD)/chan-function
ci-function: ci-function-top ci-function-chan

# the partition through global placement, its constraints and taps, the floorplan targets held
# to that database and a shift through its chains; the top's constraints on its synthesized netlist
.PHONY: ci-chan-flow ci-top-early
ci-chan-flow:
	$(MAKE) --no-print-directory flow-ci
	$(SIGNOFF) run signoff/wtb_chan.toml --early $(chan_results)/$(FLOW_CI_STAGE).odb -j $(SIGNOFF_CORES) --out $(CI_BUILD)/chan-early
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad FLOW_CHECK_STAGE=$(FLOW_CI_STAGE)
	$(MAKE) --no-print-directory chan-scan SCAN_STAGE=$(FLOW_CI_STAGE)
	$(MAKE) --no-print-directory chan-xsim
ci-top-early: ci-chan-flow
	$(MAKE) --no-print-directory chan-abstract CHAN_ABSTRACT_STAGE=$(FLOW_CI_STAGE)
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-xsim
	$(SIGNOFF) run signoff/wtb_top.toml --early $(top_results)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI_BUILD)/top-early

# the clock switch's own bench, and its failure on a broken switch
.PHONY: clk-switch
clk-switch:
	tests/clk_switch/run.sh
	if tests/clk_switch/run.sh --broken > /dev/null 2>&1; then echo "the clock switch bench passed a broken switch"; exit 1; fi

.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j 4 -O ci-function ci-chan-flow ci-top-early clk-switch
	@echo "ci: all checks passed"

.PHONY: clean
clean:
	rm -rf build/ci build/flow build/model build/signoff
