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

# asynchronous outputs
# A zero output delay on fab_clk gives the timer an end point, and the bound below replaces
# the clock relation.
set_output_delay 0 -clock fab_clk [get_ports {phy_rate_ack* phy_link_req*}]
# rate_ack and link_req leave the partitions as levels that the PHY and the register file's
# status synchronizer sample at any phase.
set_max_delay 943 -ignore_clock_latency -through [get_pins {u_chan*/rate_ack u_chan*/link_req}]
# The PHY and the status synchronizer sample rate_ack and link_req at any phase, so they have no
# hold requirement. The bench asserts that each new value stays for at least three fab_clk cycles
# (g_status_hold in tb/wtb_tb.sv), so a capture one cycle early loses nothing.
set_false_path -hold -through [get_pins {u_chan*/rate_ack u_chan*/link_req}]

# register port handshake
# The request crosses from cfg_clk into a fab_clk synchronizer, and the held address and data
# are sampled only after it, so one fab_clk period bounds them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fab_clk]
# The fab_clk side samples the request at any phase and the data only once settled, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fab_clk]
# The acknowledge and the held read data cross back into a cfg_clk synchronizer in the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks cfg_clk]
# The cfg_clk side samples the acknowledge at any phase and the read data only once settled, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks cfg_clk]
