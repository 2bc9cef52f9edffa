source constraints/wtb_top/resets.sdc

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
