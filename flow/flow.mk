FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
OPENROAD ?= openroad

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 and
# DFFLQx4 are barred because they have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ORFS runs from the project root, where the constraints find the files they source. Its own
# make runs serially (-j1): its rule for 2_floorplan.sdc names 2_1_floorplan.sdc, which no rule
# makes, so under a parallel parent make it is asked for before the floorplan step has written it.
orfs = cd $(FLOW_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) PROJECT_ROOT=$(FLOW_ROOT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2)

FLOW_MODES = full half shift
export FLOW_MODES
orfs_run = cd $(FLOW_ROOT) && FLOW_STAGE=$(3) FLOW_MODE=$(4) FLOW_DAMAGE_TCL=$(5) $(MAKE) -j1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) PROJECT_ROOT=$(FLOW_ROOT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(FLOW_ROOT)/$(2) RUN_LOG_NAME_STEM=$(6)

chan_results = $(FLOW_BUILD)/wtb_chan/results/asap7/wtb_chan/$(FLOW_VARIANT)
top_results = $(FLOW_BUILD)/wtb_top/results/asap7/wtb_top/$(FLOW_VARIANT)
chan_abstract = $(FLOW_BUILD)/wtb_chan/abstract

# ORFS follows neither the files that the mode file sources nor its own settings and hooks, and
# 1_synth.sdc holds what it read of the constraints. A change in the content of any of them
# takes the flow back to that point, after synthesis; a fresh checkout with the same files
# keeps the build.
FLOW_SDC_PARTS = flow full clocks electrical ports crossings resets
flow_inputs = $(wildcard $(foreach part,$(FLOW_SDC_PARTS),$(FLOW_ROOT)/constraints/$(1)/$(part).sdc)) \
  $(sort $(wildcard $(FLOW_ROOT)/flow/$(1)/*) $(wildcard $(FLOW_ROOT)/flow/common/*))
refresh_sdc = sum=$$(cat $(call flow_inputs,$(1)) | sha256sum | cut -d' ' -f1); \
  if [ -f $(2)/1_synth.sdc ] && [ "$$sum" != "$$(cat $(2)/flow_inputs.sha256 2>/dev/null)" ]; then \
    rm -f $(2)/1_synth.odb $(2)/1_synth.sdc; fi; \
  mkdir -p $(2) && echo "$$sum" > $(2)/flow_inputs.sha256

.PHONY: chan-synth chan-floorplan chan-place chan-cts chan-route chan-final chan-abstract
chan-synth:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,synth)
chan-floorplan:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,floorplan)
chan-place:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,place)
chan-cts:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,cts)
# Flit output hold is settled on the routed database by threshold swaps, on extracted wires:
# the fast corner chooses them, the slow corner takes back what setup cannot afford, and the
# last session applies the list.
chan-route:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,route)
	for corner in fast slow apply; do \
	  $(call orfs_run,wtb_chan,flow/wtb_chan/route_hold.tcl,5_route,,,route_hold_$$corner) ROUTE_HOLD_CORNER=$$corner || exit 1; \
	done
chan-final:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,finish)

# hold padding after the tree, one session a mode, ahead of routing; the partition's flit
# outputs are padded first, each by its own slacks; at the top the partitions' scan_clk pins
# are set first, in a shift session (flow/wtb_top/scan_clk.tcl)
.PHONY: chan-hold top-hold
chan-hold:
	for mode in full half; do \
	  $(call orfs_run,wtb_chan,flow/wtb_chan/output_hold.tcl,4_cts,$$mode,,output_hold_$$mode) || exit 1; \
	done
	for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_chan,flow/common/hold_pad.tcl,4_cts,$$mode,,hold_pad_$$mode) || exit 1; \
	done
top-hold:
	$(call orfs_run,wtb_top,flow/wtb_top/scan_clk.tcl,4_cts,shift,,scan_clk)
	for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_top,flow/common/hold_pad.tcl,4_cts,$$mode,,hold_pad_$$mode) || exit 1; \
	done

# hold padding and macro clock buffer moves on the routed partition, from sign-off's parasitics
# of it, as the eco variant; chan-eco-adopt then makes the result the partition's final database
CHAN_ECO_PARASITICS ?= $(FLOW_ROOT)/build/signoff/chan-eco-input/parasitics
.PHONY: chan-eco chan-eco-adopt
chan-eco: FLOW_VARIANT = eco
chan-eco:
	rm -rf $(chan_results) && mkdir -p $(chan_results)
	cd $(FLOW_BUILD)/wtb_chan/results/asap7/wtb_chan/base && cp 5_route.odb 5_route.sdc 6_final.* 6_1_fill.* $(chan_results)/
	for mode in $(FLOW_MODES) ""; do \
	  $(call orfs_run,wtb_chan,flow/wtb_chan/eco.tcl,6_final,$$mode,,eco_$${mode:-route}) \
	    CORNERS="slow typical fast" ECO_PARASITICS=$(CHAN_ECO_PARASITICS) || exit 1; \
	done
	$(call orfs,wtb_chan,do-6_report do-gds)
chan-eco-adopt:
	cd $(FLOW_BUILD)/wtb_chan/results/asap7/wtb_chan/eco && \
	  cp 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.gds 6_final.sdc 6_final.v 6_final.def 6_final.spef \
	  $(FLOW_BUILD)/wtb_chan/results/asap7/wtb_chan/base/

# Each corner's timing view is written in a session of its own, since a session with both
# corners gives the fast view the slow clock-to-output.
CHAN_ABSTRACT_STAGE ?= 3_place
chan-abstract:
	for corner in slow typical fast; do \
	  $(call orfs_run,wtb_chan,flow/common/abstract.tcl,$(CHAN_ABSTRACT_STAGE),,,abstract_$$corner) \
	    CORNERS=$$corner ABSTRACT_DIR=$(chan_abstract) || exit 1; \
	done

# the top's own timing views, for the hand-off
TOP_ABSTRACT_STAGE ?= 6_final
top_abstract = $(FLOW_BUILD)/wtb_top/abstract
.PHONY: top-abstract
top-abstract:
	for corner in slow typical fast; do \
	  $(call orfs_run,wtb_top,flow/common/abstract.tcl,$(TOP_ABSTRACT_STAGE),,,abstract_$$corner) \
	    CORNERS=$$corner ABSTRACT_DIR=$(top_abstract) || exit 1; \
	done

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-drt top-route top-route-repair top-final
top-synth:
	$(call refresh_sdc,wtb_top,$(top_results))
	$(call orfs,wtb_top,synth)
top-floorplan:
	$(call refresh_sdc,wtb_top,$(top_results))
	$(call orfs,wtb_top,floorplan)
top-place:
	$(call refresh_sdc,wtb_top,$(top_results))
	$(call orfs,wtb_top,place)
top-cts:
	$(call refresh_sdc,wtb_top,$(top_results))
	$(call orfs,wtb_top,cts)
# global routing alone, where a change is judged before the hours of detailed routing
top-grt:
	$(call refresh_sdc,wtb_top,$(top_results))
	$(call orfs_run,wtb_top,flow/wtb_top/global_route.tcl,,,,5_1_grt)
# detailed routing from the global route; TOP_DRT_END_ITERATION=0 stops after the router's first
# pass and keeps its database and report (the setting counts the passes after the first); a
# stopped route leaves the antennas to the route repair
TOP_DRT_END_ITERATION ?=
top-drt:
	$(call orfs,wtb_top,$(if $(TOP_DRT_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=1) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
top-route: top-grt
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk top-drt
# timing repair on the extracted wires of the router's first pass, then the full route
# (flow/wtb_top/route_repair.tcl); it reads 5_3_fillcell.odb and writes 5_route.odb
top-route-repair:
	$(call orfs_run,wtb_top,flow/wtb_top/route_repair.tcl,,,,5_4_route_repair)
# timing and slew repair on the routed top from the sign-off parasitics of its final database
# (flow/wtb_top/eco.tcl): one session a mode side by side, then the repair and the global route
# of the whole top in one session, which writes 5_eco_grt.odb; top-eco-route
# (flow/wtb_top/eco_route.tcl) routes it in detail and writes the fill database, and the finish
# stage then writes the final database and GDS again
TOP_ECO_PARASITICS ?= $(FLOW_ROOT)/build/signoff/top-eco-input/parasitics
.PHONY: top-eco top-eco-route
top-eco:
	rm -f $(top_results)/5_eco_grt.odb $(top_results)/5_eco_grt.sdc
	pids=""; for mode in $(FLOW_MODES); do \
	  ( $(call orfs_run,wtb_top,flow/wtb_top/eco.tcl,6_final,$$mode,,eco_$$mode) NUM_CORES=1 \
	    ECO_PARASITICS=$(TOP_ECO_PARASITICS) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	$(call orfs_run,wtb_top,flow/wtb_top/eco.tcl,6_final,repair,,eco_repair) ECO_PARASITICS=$(TOP_ECO_PARASITICS)
top-eco-route:
	$(call orfs_run,wtb_top,flow/wtb_top/eco_route.tcl,6_final,,,eco_route)
	$(call orfs,wtb_top,do-6_report do-gds)
top-final:
	$(call refresh_sdc,wtb_top,$(top_results))
	$(call orfs,wtb_top,finish)

# timing of every mode at both corners on a placed database, one session a mode
FLOW_TIMING_STAGE ?= 3_place
.PHONY: chan-timing top-timing
chan-timing:
	for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_chan,flow/common/mode_timing.tcl,$(FLOW_TIMING_STAGE),$$mode,,timing_$$mode) || exit 1; \
	done
top-timing:
	for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_top,flow/common/mode_timing.tcl,$(FLOW_TIMING_STAGE),$$mode,,timing_$$mode) || exit 1; \
	done

# CI: the partition through global placement, then each mode's constraints, the macros and the
# supplies held to the flow's rules
FLOW_CI_STAGE ?= 3_3_place_gp
.PHONY: flow-ci
flow-ci:
	$(call refresh_sdc,wtb_chan,$(chan_results))
	$(call orfs,wtb_chan,$(chan_results)/$(FLOW_CI_STAGE).odb)
	for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_chan,flow/common/ci_checks.tcl,$(FLOW_CI_STAGE),$$mode,,ci_$$mode) || exit 1; \
	done

# the same rules on the placed top, outside CI
.PHONY: top-checks
top-checks:
	for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_top,flow/common/ci_checks.tcl,$(FLOW_TIMING_STAGE),$$mode,,checks_$$mode) || exit 1; \
	done

# floorplan and scan targets on the placed design
FLOW_CHECK_STAGE ?= 3_place
chan_logs = $(FLOW_BUILD)/wtb_chan/logs/asap7/wtb_chan/$(FLOW_VARIANT)
.PHONY: check-floorplan check-floorplan-top check-floorplan-bad
check-floorplan:
	$(call orfs_run,wtb_chan,scripts/check_floorplan.tcl,$(FLOW_CHECK_STAGE),,,check_floorplan)
check-floorplan-top:
	$(call orfs_run,wtb_top,scripts/check_floorplan.tcl,$(FLOW_CHECK_STAGE),,,check_floorplan)

# The damaged copy must fail on each of its faults.
check-floorplan-bad:
	if $(call orfs_run,wtb_chan,scripts/check_floorplan.tcl,$(FLOW_CHECK_STAGE),,$(FLOW_ROOT)/tests/cases/check_floorplan_bad.tcl,check_floorplan_bad) \
	  > /dev/null 2>&1; then echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	for fault in "is placed MY, not R0" "has no keep-out over its" "port lnk_tx_data\[0\] is not on the south edge" \
	  "has its SE off scan_en" "routes signals up to M7" "does not reach scan_out"; do \
	  grep -q "FLOORPLAN CHECK FAIL: .*$$fault" $(chan_logs)/check_floorplan_bad.log || \
	    { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejects the damaged floorplan on all six faults"

# layout pictures of the placed levels
IMAGE_WIDTH ?= 2400
IMAGE_STAGE ?= 3_place
.PHONY: chan-image top-image
chan-image:
	cd $(FLOW_ROOT) && DESIGN_ODB=$(chan_results)/$(IMAGE_STAGE).odb IMAGE_FILE=$(FLOW_BUILD)/wtb_chan/wtb_chan_$(IMAGE_STAGE).png \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/common/save_image.tcl
top-image:
	cd $(FLOW_ROOT) && DESIGN_ODB=$(top_results)/$(IMAGE_STAGE).odb IMAGE_FILE=$(FLOW_BUILD)/wtb_top/wtb_top_$(IMAGE_STAGE).png \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/common/save_image.tcl

# clock insertion, skew and the Vt mix on a database with a built tree, at the slow corner
FLOW_CLOCK_STAGE ?= 4_cts
.PHONY: chan-clocks top-clocks
chan-clocks:
	failed=0; for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_chan,scripts/clock_report.tcl,$(FLOW_CLOCK_STAGE),$$mode,,clocks_$$mode) CORNERS=slow || failed=1; \
	done; exit $$failed
top-clocks:
	failed=0; for mode in $(FLOW_MODES); do \
	  $(call orfs_run,wtb_top,scripts/clock_report.tcl,$(FLOW_CLOCK_STAGE),$$mode,,clocks_$$mode) CORNERS=slow || failed=1; \
	done; exit $$failed

# Two registers behind the partition's link clock mux are damaged, one late and one without its
# clock, and a fabric register loses its only clock; the report must fail on all three.
.PHONY: chan-clocks-bad
chan-clocks-bad:
	if $(call orfs_run,wtb_chan,scripts/clock_report.tcl,$(FLOW_CLOCK_STAGE),full,$(FLOW_ROOT)/tests/cases/clock_report_link_damage.tcl,clocks_bad) \
	  CORNERS=slow > /dev/null 2>&1; then echo "the clock report passed a damaged link tree"; exit 1; fi
	for fault in "lclk_f insertion .* above 350 ps" "lclk_f skew .* above 80 ps" "u_link_tx.lnk_tx_data.* at [0-9.]* ps" \
	  "u_link_rx.* is behind the link clock mux but has no lclk_f arrival" \
	  "[0-9]* registers carry no clock in full, such as u_dsc_queue\.[^ ]*/CLK"; do \
	  grep -q "CLOCK CHECK FAIL: $$fault" $(chan_logs)/clocks_bad.log || { echo "the clock report missed: $$fault"; exit 1; }; \
	done
	@echo "the clock report rejects the damaged tree on all three registers"

# scan shift through every chain, and its failure on a damaged chain
SCAN_STAGE ?= 3_place
.PHONY: chan-scan top-scan
chan-scan:
	tests/scan/run.sh --level wtb_chan --odb $(chan_results)/$(SCAN_STAGE).odb
	if tests/scan/run.sh --broken --level wtb_chan --odb $(chan_results)/$(SCAN_STAGE).odb > /dev/null 2>&1; then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; fi
top-scan:
	tests/scan/run.sh --level wtb_top --odb $(top_results)/$(SCAN_STAGE).odb

# four-state power-up of the synthesized netlists, and its failure on a damaged one
.PHONY: chan-xsim top-xsim
chan-xsim:
	tests/xsim/run.sh --level wtb_chan
	if tests/xsim/run.sh --level wtb_chan --broken > /dev/null 2>&1; then \
	  echo "the four-state simulation passed a damaged netlist"; exit 1; fi
top-xsim:
	tests/xsim/run.sh --level wtb_top

# flat timing of the top with its four partitions, from each level's whole sign-off run, one sta
# session a mode and corner
FLAT_CHAN_OUT ?= $(FLOW_ROOT)/build/signoff/wtb_chan
FLAT_TOP_OUT ?= $(FLOW_ROOT)/build/signoff/wtb_top
FLAT_CHAN_NETLIST ?= $(FLAT_CHAN_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_CHAN_SPEF ?= $(FLAT_CHAN_OUT)/parasitics/{corner}.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/{corner}.spef
FLAT_SDC ?= constraints/wtb_top/{mode}.sdc
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS ?= LVT RVT SLVT
FLAT_MODES ?= $(FLOW_MODES)
FLAT_CORNERS ?= SS TT FF
FLAT_THREADS ?= 4
FLAT_OUT ?= $(FLOW_ROOT)/build/flat
flat_timing = FLAT_CHAN_NETLIST='$(FLAT_CHAN_NETLIST)' FLAT_TOP_NETLIST='$(1)' FLAT_CHAN_SPEF='$(FLAT_CHAN_SPEF)' \
  FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' FLAT_SDC='$(FLAT_SDC)' FLAT_LIB_DIR='$(FLAT_LIB_DIR)' FLAT_VTS='$(FLAT_VTS)' \
  FLAT_MODES='$(2)' FLAT_CORNERS='$(3)' FLAT_THREADS=$(FLAT_THREADS) FLAT_OUT='$(4)' $(FLOW_ROOT)/scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-bad
flat-timing:
	$(call flat_timing,$(FLAT_TOP_NETLIST),$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_OUT))

# The top netlist without u_chan3 must fail on that copy, and shift read with the platform's
# sequential libraries on the registers behind clock gates.
flat-timing-bad:
	mkdir -p $(FLAT_OUT)-bad
	sed -f $(FLOW_ROOT)/tests/cases/flat_missing_copy.sed $(FLAT_TOP_NETLIST) > $(FLAT_OUT)-bad/wtb_top.v
	if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_OUT)-bad/wtb_top.v; then echo "the damage changed nothing in $(FLAT_TOP_NETLIST)"; exit 1; fi
	if $(call flat_timing,$(FLAT_OUT)-bad/wtb_top.v,full,SS,$(FLAT_OUT)-bad) > /dev/null 2>&1; then \
	  echo "flat timing passed a top netlist without u_chan3"; exit 1; fi
	grep -q "^FLAT FAIL: the top netlist has no u_chan3$$" $(FLAT_OUT)-bad/full_SS.rpt || \
	  { echo "flat timing missed the missing u_chan3"; exit 1; }
	if FLAT_LIB_COPIES=none $(call flat_timing,$(FLAT_TOP_NETLIST),shift,SS,$(FLAT_OUT)-bad-libraries) > /dev/null 2>&1; then \
	  echo "flat timing passed shift on the platform's sequential libraries"; exit 1; fi
	grep -q "^FLAT FAIL: [0-9]* registers carry a clock without its active edge" $(FLAT_OUT)-bad-libraries/shift_SS.rpt || \
	  { echo "flat timing missed the registers behind clock gates"; exit 1; }
	@echo "flat timing rejects a top netlist without u_chan3, and shift on the platform's sequential libraries"
