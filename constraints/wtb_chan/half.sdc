source constraints/wtb_chan/clocks.sdc

# At half rate the glitch-free mux passes lclk_h into the link domain.
set_case_analysis 0 [get_pins u_clk_switch.u_gate_f/B]
# The lclk_f gate stays closed at half rate, so no second clock reaches the link domain.
set_case_analysis 1 [get_pins u_clk_switch.u_gate_h/B]

# In functional modes every test mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# In functional modes the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/wtb_chan/electrical.sdc
source constraints/wtb_chan/ports.sdc
source /opt/signoff/sdc.tcl

# fabric side, 60% of the period outside
set fabric [at_mean_arrival fab_clk]
set_input_delay {*}$fabric -max 566 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 566 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# link side, against the lclk_h pin edge
set_input_delay -clock lclk_h -max 1450 $link_inputs
set_input_delay -clock lclk_h -min 230 $link_inputs
set_output_delay -clock lclk_h -max 1150 $link_outputs
set_output_delay -clock lclk_h -min -200 $link_outputs

# scan ports
# In the functional modes the chains' ends are unused, so the scan ports get budgets only to give
# the timer start and end points. scan_out leaves a lockup latch that opens on the falling edge,
# so it gets 100 ps outside. A chain that ends in the link domain reaches scan_out from the link
# clock, and nothing samples that path outside shift.
set_input_delay {*}$fabric -max 566 $scan_fabric_inputs
set_input_delay {*}$fabric -min 0 $scan_fabric_inputs
# A chain that starts in the link domain takes scan_in into a link register, so its budget counts
# from the link clock. On fab_clk the input was a crossing under the 943 ps bound, which left no
# setup for the delay cells that shift hold needs on these inputs (run chan-route-6).
set link [at_mean_arrival lclk_h]
set_input_delay {*}$link -max 566 $scan_link_inputs
set_input_delay {*}$link -min 0 $scan_link_inputs
set_output_delay {*}$fabric -max 100 $scan_outputs
set_output_delay {*}$fabric -min 0 $scan_outputs
set_false_path -from [get_clocks {lclk_f lclk_h}] -to $scan_outputs

source constraints/wtb_chan/crossings.sdc
