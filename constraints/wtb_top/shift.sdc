source constraints/wtb_top/clocks.sdc

# In shift mode every test mux, the partitions' own too, hands its clock root to scan_clk, so
# the functional clock arcs of the partitions' timing views are held.
set_case_analysis 0 [get_pins {u_chan0/fab_clk u_chan1/fab_clk u_chan2/fab_clk u_chan3/fab_clk}]
# The partitions' link clock arcs are held in shift for the same reason.
set_case_analysis 0 [get_pins {u_chan*/lclk_f u_chan*/lclk_h}]

# In shift mode every test mux hands its clock root to scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# In shift mode the scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/wtb_top/electrical.sdc
source constraints/wtb_top/ports.sdc
source /opt/signoff/sdc.tcl

# every port on the test clock
set test [at_mean_arrival scan_clk]
set test_inputs [concat $axi_inputs $register_inputs $scan_inputs]
set test_outputs [concat $axi_outputs $register_outputs $scan_outputs]
# The rate acknowledges and link requests leave on scan_clk in shift, like every other output,
# so the functional crossings' bounds on them are not applied here.
lappend test_outputs {*}[get_ports {phy_rate_ack* phy_link_req*}]
foreach channel {0 1 2 3} {
  lappend test_inputs {*}$link_inputs($channel)
  lappend test_outputs {*}$link_outputs($channel)
}
set_input_delay {*}$test -max 4000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 4000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs

# The resets and the rate request still enter their synchronizers as asynchronous levels.
source constraints/wtb_top/resets.sdc
