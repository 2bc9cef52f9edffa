# asynchronous inputs
# A zero input delay on fab_clk gives the timer a start point, and each bound below replaces
# the clock relation.
set_input_delay 0 -clock fab_clk [get_ports {fab_rst_n cfg_rst_n lrst_n* phy_rate_half}]
# fab_rst_n is raw and is sampled only by the fab_clk reset synchronizer.
set_max_delay 943 -ignore_clock_latency -from [get_ports fab_rst_n]
# The reset synchronizer takes fab_rst_n at any phase, so it has no hold requirement.
set_false_path -hold -from [get_ports fab_rst_n]
# cfg_rst_n is raw and is sampled only by the cfg_clk reset synchronizer.
set_max_delay 943 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The reset synchronizer takes cfg_rst_n at any phase, so it has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]
# Each link reset and the rate request go straight to partition pins, where synchronizers sample them.
set_max_delay 943 -ignore_clock_latency -to [get_pins {u_chan*/lrst_n u_chan*/phy_rate_half}]
# The partitions' synchronizers take the link resets and the rate request at any phase, so they have no hold requirement.
set_false_path -hold -to [get_pins {u_chan*/lrst_n u_chan*/phy_rate_half}]
# The link resets also reach the status synchronizer of the register file, on fab_clk or in
# shift on scan_clk.
set_max_delay 943 -ignore_clock_latency -from [get_ports lrst_n*] -to [get_clocks {fab_clk scan_clk}]
# The status synchronizer takes the link resets at any phase, so they have no hold requirement.
set_false_path -hold -from [get_ports lrst_n*] -to [get_clocks {fab_clk scan_clk}]
