export PLATFORM = asap7
export DESIGN_NAME = wtb_top
export DESIGN_NICKNAME = wtb_top

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
# The partition comes in as its abstract, so its own sources stay out.
TOP_RTL ?= wtb_pkg wtb_sync wtb_rst_sync wtb_clk_gate wtb_clk_test_mux wtb_ingress wtb_xlate_entry \
  wtb_xlate wtb_lists wtb_sram_256x128 wtb_sram_256x64 wtb_wbuf wtb_dist wtb_ret wtb_regs wtb_top
export VERILOG_FILES ?= $(foreach module,$(TOP_RTL),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/wtb_top/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# write buffer macros, and the partition by its abstract
CHAN_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/wtb_chan/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(CHAN_ABSTRACT)/wtb_chan.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(RAM_LIBS) $(CHAN_ABSTRACT)/wtb_chan_slow.lib
export GDS_ALLOW_EMPTY = fake.*
CHAN_GDS ?= $(PROJECT_ROOT)/build/flow/wtb_chan/results/asap7/wtb_chan/base/6_final.gds
export ADDITIONAL_GDS = $(CHAN_GDS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export CLOCK_GATE_MIN_REGISTERS = 8

# corners, with the macros' typical view and the partition's view of each corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(CHAN_ABSTRACT)/wtb_chan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(CHAN_ABSTRACT)/wtb_chan_fast.lib
# the typical view serves the top's own timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(CHAN_ABSTRACT)/wtb_chan_typical.lib

# floorplan
# Four partitions of 123.66 um in a row on the south edge with 12 um channels set the width.
# Above them lie the 60 um distributor band, the 84 um SRAM row and 20 um for the ingress and
# the tracker under the AXI pins, which set the height. The band was first 40 um, where the
# descriptor bus, the return merge and the band's own cells took 60 to 100% of the M2 to M4
# tracks along its whole length, and detailed routing left 118,112 violations after its first
# pass (run top-route-2).
export DIE_AREA ?= 0 0 533.52 233.28
export CORE_AREA ?= 1.08 1.08 532.44 232.20
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/wtb_top/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/wtb_top/pdn.tcl

# placement
# At 0.68 the band's cells stood at up to 97% of their 10 um bins after repair (run top-route-2),
# against 87% in the partition, which routes clean. At 0.60 they filled 58% of each 10 um row
# of the band (y 70 to 90 um) while the rows beside the SRAMs stayed below 6%, and the router's
# first pass left 70,542 violations there (run top-route-3). At 0.45, with the clock gates
# driving their registers, the band's rows held 38 to 42% and the M2 to M4 guide bins above 60%
# fell from 320 to 107, but the router's first pass had 58,534 violations at 60% of the die
# against 36,763 (run top-route-4), so the density stays at 0.60.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# scan chains stitched by location once the cells are spread, and the link ports' buffers
# taken out
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/wtb_top/global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_place.tcl

# clock tree, with timing repair after the constraints are read again on the built tree
# The top's fab_clk trunk, distribution tree and taps are planned (flow/wtb_top/clock_tree.tcl),
# and the tree builder builds only below the taps, whose nets the script adds here as -clk_nets.
# Its leaves take at most 8 sinks within 15 um on BUFx12f or BUFx16f, since with BUFx4 among
# them and 12 sinks within 30 um the clock gates saw 64 ps of clock slew at SS (run top-cts-4),
# and the stock list put 4,785 BUFx24 in the tree (run top-final-2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 15 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# the middle of the partition's own fab_clk insertion, 253.5 to 288.6 ps at SS (run chan-route-6)
export BLOCK_CLOCK_LATENCY_PS ?= 271
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/wtb_top/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/wtb_top/post_cts.tcl
# The top's clock gate copies drive their registers with no tree below them, so the common
# hook's collapse of such trees has nothing to do.
export CTS_GATE_DIRECT_LOADS ?= 0

# Global routing is the top's own stage, flow/wtb_top/global_route.tcl (make top-route).
# Once the global route stands, every second M5 strap pair of the core grid stops at the edges
# of the distributor band, which halves the M2 to M5 via stacks in the band's M3 and M4
# (flow/wtb_top/pdn_band.tcl). Placement and global routing see the whole grid, so they
# reserve the tracks that the detailed router then finds free.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/wtb_top/pdn_band.tcl

# routing layers, M8 and M9 for the supply mesh only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# repair
# Slew is repaired with a margin, since at 0% a fanout of 46 left 12 pins up to 9 ps over the
# 320 ps limit once the wires were extracted (run chan-route-3).
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# The stage reports' power estimate crashes OpenSTA (signal 11 in Power::findActivity) on this
# design, so the flow writes its own summary instead.
export SKIP_REPORT_METRICS = 1
# The final report's drop analysis crashes OpenSTA in the same function (signal 11 in
# Power::findActivity, run top-route-3's final stage), so the flow runs none; the sign-off
# run's ir check gives the drop per rail.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/wtb_top/final_report.tcl
