source constraints/wtb_top/clocks.sdc

# At full rate each partition's glitch-free mux passes lclk_f to the link domain, while lclk_h
# still clocks the mux's half-rate side, which drives rate_ack. The partition's timing view
# holds the arcs of both link clocks, so its lclk_h arcs to and from the flit ports are disabled.
foreach flit_pin [get_lib_pins */wtb_chan/lnk_*] {
  set_disable_timing -from lclk_h -to [get_name $flit_pin] [get_lib_cells */wtb_chan]
}
# The partitions' own test muxes pass their functional clocks, so the view's scan_clk arcs are held too.
set_case_analysis 0 [get_pins {u_chan0/scan_clk u_chan1/scan_clk u_chan2/scan_clk u_chan3/scan_clk}]

# In functional modes every test mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# In functional modes the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/wtb_top/electrical.sdc
source constraints/wtb_top/ports.sdc
source /opt/signoff/sdc.tcl

# AXI write slave
set fabric [at_mean_arrival fab_clk]
set_input_delay {*}$fabric -max 425 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 425 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# scan inputs
# scan_in reaches the partitions' scan inputs, which take it only in shift. In the functional
# modes it gets the fabric's budget, so that the timer has a start point there.
set_input_delay {*}$fabric -max 425 $scan_inputs
set_input_delay {*}$fabric -min 0 $scan_inputs
set_output_delay {*}$fabric -max 425 $scan_outputs
set_output_delay {*}$fabric -min 0 $scan_outputs

# register port
set register [at_mean_arrival cfg_clk]
set_input_delay {*}$register -max 3200 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3200 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# flit ports, against each lclk_f pin edge
foreach channel {0 1 2 3} {
  set_input_delay -clock lclk_f$channel -max 800 $link_inputs($channel)
  set_input_delay -clock lclk_f$channel -min 230 $link_inputs($channel)
  set_output_delay -clock lclk_f$channel -max 500 $link_outputs($channel)
  set_output_delay -clock lclk_f$channel -min -200 $link_outputs($channel)
}

source constraints/wtb_top/crossings.sdc

# partitions' scan pins
# A partition's chain that starts or ends in its link domain takes scan_in or gives scan_out on
# a link clock, and the partition's view carries those arcs. Only shift uses the scan pins, with
# every register on scan_clk, so outside shift these are crossings with no functional transfer,
# bounded like the others and with no hold requirement.
# The chains are stitched on the placed database, which adds the scan_out port buffers; before
# that the partitions' scan pins are tied and these bounds would match no path.
if {[llength [get_cells -quiet scan_out_buffer_*]]} {
  # fabric clock into the first flop of a partition chain that starts in the link domain
  # (scan_in[6] and scan_in[7]); the partition pin is the path's end point, so it is named by -to
  set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins {u_chan*/scan_in[6] u_chan*/scan_in[7]}]
  # a crossing with no functional transfer, so without a hold requirement
  set_false_path -hold -from [get_clocks fab_clk] -to [get_pins {u_chan*/scan_in[6] u_chan*/scan_in[7]}]
  # a partition chain's last link-domain flop (scan_out[5] to scan_out[7]) into the fabric clock;
  # the partition's link clock pins launch it
  set_max_delay 943 -ignore_clock_latency -from [get_pins {u_chan*/lclk_f u_chan*/lclk_h}] -through [get_pins {u_chan*/scan_out[5] u_chan*/scan_out[6] u_chan*/scan_out[7]}] -to [get_clocks fab_clk]
  # a crossing with no functional transfer, so without a hold requirement
  set_false_path -hold -from [get_pins {u_chan*/lclk_f u_chan*/lclk_h}] -through [get_pins {u_chan*/scan_out[5] u_chan*/scan_out[6] u_chan*/scan_out[7]}] -to [get_clocks fab_clk]
  # A chain that ends in the partition's fabric domain (scan_out[0] to scan_out[4]) ends on a
  # lockup latch open while fab_clk is low, and reaches only scan inputs: the next partition's
  # scan_in, which goes to its first flop's SI alone, or a top scan flop's SI. Here scan_en is 0
  # (case analysis above), and every scan flop's SE hangs on scan_en through buffers alone (the
  # floorplan check traces it at both levels, and fails on a flop whose SE left scan_en), so no
  # SI is selected and the hop carries nothing. The ASAP7 scan flop's Liberty keeps an SI setup
  # arc with no condition beside those under SE, so the timer would time the hop at the fabric
  # period from the falling edge; shift times it at the scan clock's. Its hold check stays.
  set_false_path -setup -from [get_pins u_chan*/fab_clk] -through [get_pins {u_chan*/scan_out[0] u_chan*/scan_out[1] u_chan*/scan_out[2] u_chan*/scan_out[3] u_chan*/scan_out[4]}]
}
