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
	@echo "make signoff     every level from a clean build to GDS, its whole signoff run and the"
	@echo "                 project's own scripts, then the views (hours, outside CI)"
	@echo "make signoff-resume  the same run continued from its first unfinished step"
	@echo "make views       the hand-off views of both levels from the final databases and the"
	@echo "                 whole signoff runs, in $(VIEWS_DIR) (views-chan, views-top for one level)"

# bench, coverage and mutants need only the sources
.PHONY: bench ci-function ci-function-top ci-function-chan
bench:
	$(SIGNOFF) run signoff/wtb_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_BUILD)/top-bench
	$(SIGNOFF) run signoff/wtb_chan.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_BUILD)/chan-bench

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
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

# the bench on the final netlists: the top's with the partition's in each place, and the
# partition's inside the top's RTL; each fails on a failed run or a figure missing or out of bound
GATE_TOP_NETLIST ?= $(top_results)/6_final.v
GATE_CHAN_NETLIST ?= $(chan_results)/6_final.v
GATE_JOBS ?= 2
.PHONY: gate-bench gate-bench-top gate-bench-chan gate-bench-bad
gate-bench-top:
	tests/gate/run.sh --level wtb_top --top-netlist $(GATE_TOP_NETLIST) --chan-netlist $(GATE_CHAN_NETLIST) --jobs $(GATE_JOBS)
gate-bench-chan:
	tests/gate/run.sh --level wtb_chan --chan-netlist $(GATE_CHAN_NETLIST) --jobs $(GATE_JOBS)

# Every damaged log must fail on its own, and a partition whose half-rate clock never reaches
# the link side must fail the rate switch run with a stop out of bound.
gate-bench-bad:
	mkdir -p build/gate
	if tests/gate/run.sh --check-logs tests/cases/gate_logs_bad --out build/gate/check-bad > build/gate/check-bad.log 2>&1; then \
	  echo "the gate-level bench check passed damaged logs"; exit 1; fi
	if grep -v ' fail ' build/gate/check-bad/summary.txt; then echo "the gate-level bench check passed the logs above"; exit 1; fi
	if tests/gate/run.sh --level wtb_chan --broken --chan-netlist $(GATE_CHAN_NETLIST) --runs rate_switch \
	  --jobs 1 > build/gate/broken.log 2>&1; then echo "the gate-level bench passed a stopped clock switch"; exit 1; fi
	grep -q '^rate_switch fail.*clock_stop_lclk_h_cycles [0-9.]* against' build/gate/wtb_chan-broken/seed1/summary.txt

gate-bench: gate-bench-top gate-bench-chan gate-bench-bad

.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j 4 -O ci-function ci-chan-flow ci-top-early clk-switch
	@echo "ci: all checks passed"

# hand-off views of both levels, from each level's final database and the parasitics of its
# whole sign-off run, then read back and checked
VIEWS_DIR ?= build/views
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/checks
CHAN_SIGNOFF_OUT ?= build/signoff/wtb_chan
TOP_SIGNOFF_OUT ?= build/signoff/wtb_top
CHAN_VIEWS_RESULTS ?= $(chan_results)
TOP_VIEWS_RESULTS ?= $(top_results)
CHAN_VIEWS_RUN ?=
TOP_VIEWS_RUN ?=
# the partition's views that the top's sign-off run read, for the SDC check against its figures
TOP_SIGNOFF_CHAN_LIBS ?= $(abspath $(chan_abstract))/wtb_chan_{flow_corner}.lib
.PHONY: views views-chan views-top views-check views-check-bad
views:
	$(MAKE) --no-print-directory views-chan
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory views-check
views-chan:
	scripts/views.sh --level wtb_chan --results $(CHAN_VIEWS_RESULTS) --signoff $(CHAN_SIGNOFF_OUT) \
	  --out $(VIEWS_DIR)/wtb_chan $(if $(CHAN_VIEWS_RUN),--run $(CHAN_VIEWS_RUN))

# The top's timing views take the partition's views of the same corner.
views-top:
	scripts/views.sh --level wtb_top --results $(TOP_VIEWS_RESULTS) --signoff $(TOP_SIGNOFF_OUT) \
	  --macro-libs '$(abspath $(VIEWS_DIR))/wtb_chan/wtb_chan_{corner}.lib' \
	  --out $(VIEWS_DIR)/wtb_top $(if $(TOP_VIEWS_RUN),--run $(TOP_VIEWS_RUN))

# Every check runs, and the target fails if any of them failed.
views-check:
	failed=0; \
	for level in wtb_chan wtb_top; do \
	  scripts/views_check.sh lef --views $(VIEWS_DIR)/$$level --out $(VIEWS_CHECK_DIR)/$$level || failed=1; \
	  scripts/views_check.sh read --views $(VIEWS_DIR)/$$level --out $(VIEWS_CHECK_DIR)/$$level || failed=1; \
	done; \
	scripts/views_check.sh sdc --views $(VIEWS_DIR)/wtb_chan --signoff $(CHAN_SIGNOFF_OUT) \
	  --out $(VIEWS_CHECK_DIR)/wtb_chan || failed=1; \
	scripts/views_check.sh sdc --views $(VIEWS_DIR)/wtb_top --signoff $(TOP_SIGNOFF_OUT) \
	  --macro-libs '$(TOP_SIGNOFF_CHAN_LIBS)' --out $(VIEWS_CHECK_DIR)/wtb_top || failed=1; \
	scripts/views_check.sh timing --views $(VIEWS_DIR)/wtb_top --chan-views $(VIEWS_DIR)/wtb_chan \
	  --out $(VIEWS_CHECK_DIR)/wtb_top || failed=1; \
	exit $$failed

# Each check must fail on its damaged input, and name the damage.
VIEWS_BAD_DIR ?= $(VIEWS_CHECK_DIR)/bad
views-check-bad:
	if scripts/views_check.sh lef --views $(VIEWS_DIR)/wtb_chan --damage tests/cases/lef_swapped_pins.sed \
	  --out $(VIEWS_BAD_DIR)/lef > /dev/null; then echo "the LEF check passed a LEF with two pins swapped"; exit 1; fi
	grep -q "label lnk_tx_valid .* lies on no LEF rectangle of lnk_tx_valid" $(VIEWS_BAD_DIR)/lef/lef.txt || \
	  { echo "the LEF check missed the swapped pins"; exit 1; }
	if scripts/views_check.sh read --views $(VIEWS_DIR)/wtb_chan --damage tests/cases/liberty_renamed_pin.sed \
	  --out $(VIEWS_BAD_DIR)/read > /dev/null; then echo "the read-back passed a timing model with a pin renamed"; exit 1; fi
	grep -q "VIEWS READ FAIL: SS: 1 LEF pins without a pin in the model, such as dsc_pop$$" $(VIEWS_BAD_DIR)/read/read.txt || \
	  { echo "the read-back missed the renamed pin"; exit 1; }
	if scripts/views_check.sh sdc --views $(VIEWS_DIR)/wtb_chan --signoff $(CHAN_SIGNOFF_OUT) --modes full --corners FF \
	  --damage tests/cases/handoff_sdc_no_reference.sed --out $(VIEWS_BAD_DIR)/sdc > /dev/null; then \
	  echo "the SDC check passed budgets without their reference register"; exit 1; fi
	grep -q "VIEWS CHECK FAIL: full FF hold" $(VIEWS_BAD_DIR)/sdc/sdc.txt || { echo "the SDC check missed the lost reference"; exit 1; }
	mkdir -p $(VIEWS_BAD_DIR)/timing
	FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=FF VIEWS_LEVEL=wtb_chan VIEWS_ODB=$(CHAN_VIEWS_RESULTS)/6_final.odb VIEWS_ROOT=$(CURDIR) \
	  VIEWS_SDC=tests/cases/views_driving_cell.sdc VIEWS_SPEF=$(VIEWS_DIR)/wtb_chan/wtb_chan_FF.spef \
	  VIEWS_LIB=$(VIEWS_BAD_DIR)/timing/wtb_chan_FF.lib openroad -no_init -no_splash -threads 1 -exit \
	  scripts/views_abstract.tcl > $(VIEWS_BAD_DIR)/timing/abstract.log 2>&1
	if scripts/views_check.sh timing --views $(VIEWS_DIR)/wtb_top --chan-views $(VIEWS_DIR)/wtb_chan --modes full --corners FF \
	  --chan-lib $(VIEWS_BAD_DIR)/timing/wtb_chan_FF.lib --out $(VIEWS_BAD_DIR)/timing > /dev/null; then \
	  echo "the timing check passed a partition view written with a driving cell"; exit 1; fi
	grep -q "VIEWS TIMING FAIL: full FF: hold at u_chan" $(VIEWS_BAD_DIR)/timing/timing.txt || \
	  { echo "the timing check missed the driving cell"; exit 1; }
	@echo "each views check fails on its damaged input"

# the sign-off parasitics of each routed level ahead of its ECO
.PHONY: chan-eco-input top-eco-input
chan-eco-input:
	$(SIGNOFF) run signoff/wtb_chan.toml --only parasitics -j $(SIGNOFF_CORES) --out build/signoff/chan-eco-input
top-eco-input:
	$(SIGNOFF) run signoff/wtb_top.toml --only parasitics -j $(SIGNOFF_CORES) --out build/signoff/top-eco-input

# Every level is built again from the sources. A build stage that fails stops the chain. A whole
# run without SIGNOFF PASS (OPEN among them, which exits 0) and a project script that fails are
# written to $(SIGNOFF_MISSES) and the chain goes on, so that every level is judged; the target
# then lists them and fails. The top's levels check reads the partition's run in
# build/signoff/wtb_chan, so the whole runs keep their default folders. SIGNOFF_FLAGS=--record
# also writes their figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_MISSES ?= build/signoff/misses.txt
# A whole run counts as passed only by its SIGNOFF PASS line; its verdict stays beside its folder.
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1) $(SIGNOFF_FLAGS) \
  | tee build/signoff/$(1).verdict; grep -q '^SIGNOFF PASS' build/signoff/$(1).verdict || \
  echo "signoff run $(1): $$(grep '^SIGNOFF' build/signoff/$(1).verdict || echo 'no verdict')" >> $(SIGNOFF_MISSES)
# A release run can take more than a day and be stopped, so each step leaves a stamp in
# $(SIGNOFF_STAMPS) and make signoff-resume continues the same run from the first step without
# one. A step that was stopped runs again from its start; the hold stages change their
# database in place, so each first takes back the copy of its input made when it began. The
# top's global route (about five hours with its repairs) and detailed route (about three) are
# steps of their own, so that a stop costs at most one of them, and so are the ECO's repair
# with its global route and its detailed route.
SIGNOFF_STAMPS ?= build/signoff/steps
signoff_step = if [ -f $(SIGNOFF_STAMPS)/$(1) ]; then echo "signoff: step $(1) done before"; else { $(2); } && touch $(SIGNOFF_STAMPS)/$(1); fi
keep_db = if [ -f $(1).start ]; then cp $(1).start $(1); else cp $(1) $(1).start; fi
# The ECO's repair and global route (top-eco) write a database of their own, and its detailed
# route (top-eco-route) changes the final database and its fill database in place. Should the
# first fail, its database is removed and the second does nothing; should the second fail, both
# are taken back and the finish stage's views written again from them. Either way the miss is
# listed and the run goes on with the database of the finish stage.
eco_place_undo = { rm -f $(top_results)/5_eco_grt.odb; \
  echo "top-eco: failed, the finish stage's database kept" >> $(SIGNOFF_MISSES); }
eco_files = $(top_results)/6_final.odb $(top_results)/6_1_fill.odb $(top_results)/6_1_fill.sdc
eco_keep = $(foreach file,$(eco_files),$(call keep_db,$(file)) &&) true
eco_undo = { echo "top-eco-route: failed, the finish stage's database kept" >> $(SIGNOFF_MISSES); \
  $(foreach file,$(eco_files),cp $(file).start $(file) &&) $(call orfs,wtb_top,do-6_report do-gds); }
eco_done = rm -f $(addsuffix .start,$(eco_files))
SIGNOFF_CHAN_STAGES = synth floorplan place cts hold route final
SIGNOFF_TOP_STAGES = synth floorplan place cts hold grt drt final
.PHONY: signoff signoff-resume
signoff:
	rm -rf $(FLOW_BUILD)/wtb_chan $(FLOW_BUILD)/wtb_top build/signoff/wtb_chan build/signoff/wtb_top $(VIEWS_DIR) \
	  $(SIGNOFF_MISSES) $(SIGNOFF_STAMPS)
	$(MAKE) --no-print-directory signoff-resume
signoff-resume:
	mkdir -p build/signoff $(SIGNOFF_STAMPS)

# partition
	$(foreach stage,$(SIGNOFF_CHAN_STAGES),$(call signoff_step,chan-$(stage),$(if $(filter hold,$(stage)),$(call keep_db,$(chan_results)/4_cts.odb) && )$(MAKE) --no-print-directory chan-$(stage) FLOW_CORES=$(FLOW_CORES)$(if $(filter hold,$(stage)), && rm -f $(chan_results)/4_cts.odb.start)) || exit 1;)
	$(call signoff_step,chan-check-floorplan,$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_STAGE=3_place FLOW_CORES=$(FLOW_CORES) || echo "check-floorplan" >> $(SIGNOFF_MISSES))
	$(call signoff_step,chan-eco,$(MAKE) --no-print-directory chan-eco-input && $(MAKE) --no-print-directory chan-eco FLOW_CORES=$(FLOW_CORES) && \
	  $(MAKE) --no-print-directory chan-eco-adopt || echo "chan-eco: failed; the finish stage's database kept" >> $(SIGNOFF_MISSES))
	$(call signoff_step,chan-abstract,$(MAKE) --no-print-directory chan-abstract CHAN_ABSTRACT_STAGE=6_final FLOW_CORES=$(FLOW_CORES))
	$(call signoff_step,chan-signoff,$(call signoff_level,wtb_chan))
	$(call signoff_step,chan-clocks,$(MAKE) --no-print-directory chan-clocks FLOW_CLOCK_STAGE=6_final FLOW_CORES=$(FLOW_CORES) || echo "chan-clocks" >> $(SIGNOFF_MISSES))
	$(call signoff_step,chan-scan,$(MAKE) --no-print-directory chan-scan SCAN_STAGE=6_final || echo "chan-scan" >> $(SIGNOFF_MISSES))
	$(call signoff_step,chan-xsim,$(MAKE) --no-print-directory chan-xsim || echo "chan-xsim" >> $(SIGNOFF_MISSES))

# top
	$(foreach stage,$(SIGNOFF_TOP_STAGES),$(call signoff_step,top-$(stage),$(if $(filter hold,$(stage)),$(call keep_db,$(top_results)/4_cts.odb) && )$(MAKE) --no-print-directory top-$(stage) FLOW_CORES=$(FLOW_CORES)$(if $(filter hold,$(stage)), && rm -f $(top_results)/4_cts.odb.start)) || exit 1;)
	$(call signoff_step,top-eco,$(MAKE) --no-print-directory top-eco-input && \
	  $(MAKE) --no-print-directory top-eco FLOW_CORES=$(FLOW_CORES) || $(eco_place_undo))
	$(call signoff_step,top-eco-route,if [ -f $(top_results)/5_eco_grt.odb ]; then $(eco_keep) && \
	  { $(MAKE) --no-print-directory top-eco-route FLOW_CORES=$(FLOW_CORES) || $(eco_undo); } && $(eco_done); fi) || exit 1
	$(call signoff_step,top-check-floorplan,$(MAKE) --no-print-directory check-floorplan-top FLOW_CHECK_STAGE=3_place FLOW_CORES=$(FLOW_CORES) || echo "check-floorplan-top" >> $(SIGNOFF_MISSES))
	$(call signoff_step,top-abstract,$(MAKE) --no-print-directory top-abstract FLOW_CORES=$(FLOW_CORES))
	$(call signoff_step,top-signoff,$(call signoff_level,wtb_top))
	$(call signoff_step,top-clocks,$(MAKE) --no-print-directory top-clocks FLOW_CLOCK_STAGE=6_final FLOW_CORES=$(FLOW_CORES) || echo "top-clocks" >> $(SIGNOFF_MISSES))
	$(call signoff_step,top-scan,$(MAKE) --no-print-directory top-scan SCAN_STAGE=6_final || echo "top-scan" >> $(SIGNOFF_MISSES))
	$(call signoff_step,top-xsim,$(MAKE) --no-print-directory top-xsim || echo "top-xsim" >> $(SIGNOFF_MISSES))

# both levels
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing FLOW_CORES=$(FLOW_CORES) || echo "flat-timing" >> $(SIGNOFF_MISSES))
	$(call signoff_step,gate-bench,$(MAKE) --no-print-directory gate-bench-top gate-bench-chan || echo "gate-bench" >> $(SIGNOFF_MISSES))
	$(call signoff_step,views,$(MAKE) --no-print-directory views CHAN_SIGNOFF_OUT=build/signoff/wtb_chan TOP_SIGNOFF_OUT=build/signoff/wtb_top)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: every level rebuilt and collected; these did not pass:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: every level rebuilt, judged and collected"

.PHONY: clean
clean:
	rm -rf build/ci build/flow build/model build/signoff $(VIEWS_DIR)
