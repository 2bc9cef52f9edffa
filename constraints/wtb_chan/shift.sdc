source constraints/wtb_chan/clocks.sdc

# In shift mode every test mux hands its clock root to scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# In shift mode the scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The link test mux takes scan_clk in shift, so the switched link clock is unused and its lclk_f gate is held closed.
set_case_analysis 0 [get_pins u_clk_switch.u_gate_f/B]
# Likewise the lclk_h gate is held closed in shift, since nothing downstream uses it.
set_case_analysis 0 [get_pins u_clk_switch.u_gate_h/B]

source constraints/wtb_chan/electrical.sdc
source constraints/wtb_chan/ports.sdc
source /opt/signoff/sdc.tcl

# every port on the test clock
set test [at_mean_arrival scan_clk]
set test_inputs [concat $fabric_inputs $link_inputs $scan_inputs]
set test_outputs [concat $fabric_outputs $link_outputs $scan_outputs]
set_input_delay {*}$test -max 4000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 4000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs

source constraints/wtb_chan/crossings.sdc
