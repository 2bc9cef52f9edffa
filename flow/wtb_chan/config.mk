export PLATFORM = asap7
export DESIGN_NAME = wtb_chan
export DESIGN_NICKNAME = wtb_chan

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
CHAN_RTL ?= wtb_pkg wtb_sync wtb_rst_sync wtb_clk_gate wtb_clk_test_mux wtb_clk_switch \
  wtb_dsc_queue wtb_pack wtb_windows wtb_ring_ram wtb_ring wtb_ret_fifo wtb_link_tx wtb_link_rx \
  wtb_chan
export VERILOG_FILES ?= $(foreach module,$(CHAN_RTL),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/wtb_chan/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ring macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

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

# corners, with the ring macros' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical view serves power and IR analysis at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The first synthesis at 8 streams has 2,511 um2 of cells and 5,993 flops, which their scan
# twins grow by 437 um2. With 917 um2 of ring macros and about 51 um2 of taps, 54% of the core
# is 7,250 um2, so the outline is 123.66 by 61.83 um at 2:1, with 1.08 um around the core for
# the pins.
export DIE_AREA ?= 0 0 123.66 61.83
export CORE_AREA ?= 1.08 1.08 122.58 60.75
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/wtb_chan/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/wtb_chan/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/wtb_chan/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# scan chains stitched by location once the cells are spread
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_place.tcl

# clock tree, with timing repair after the constraints are read again on the built tree
# The tree builder pads the free registers with delay buffers to match the clock gates' trees.
# With the gates copied close to their registers those trees are short, and the padding only
# made the free registers the latest, so it is turned off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl

# global routing, with the taps locked again after the hold stage
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/wtb_chan/lock_taps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# repair
# Slew is repaired with a margin, since at 0% a fanout of 46 left 12 pins up to 9 ps over the
# 320 ps limit once the wires were extracted (run chan-route-3).
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
