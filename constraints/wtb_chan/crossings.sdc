# asynchronous inputs
# A zero input delay on fab_clk gives the timer a start point, and each bound below replaces
# the clock relation.
set_input_delay 0 -clock fab_clk [get_ports {lrst_n phy_rate_half}]
# lrst_n is raw and is sampled only by the reset synchronizers of the link clocks.
set_max_delay 943 -ignore_clock_latency -from [get_ports lrst_n]
# The reset synchronizers take lrst_n at any phase, so it has no hold requirement.
set_false_path -hold -from [get_ports lrst_n]
# phy_rate_half changes at any phase and is sampled only by the clock switch's synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_ports phy_rate_half]
# The clock switch's synchronizers take phy_rate_half at any phase, so it has no hold requirement.
set_false_path -hold -from [get_ports phy_rate_half]

# asynchronous outputs
# rate_ack and link_req are levels that the PHY samples on its own clock.
set_max_delay 943 -ignore_clock_latency -to [get_ports {rate_ack link_req}]
# The PHY samples rate_ack and link_req at any phase, so they have no hold requirement.
set_false_path -hold -to [get_ports {rate_ack link_req}]

# fab_clk to the link clocks
# Only the Gray ring write pointer and the reset handshake cross, each into a two-flop
# synchronizer, so one fab_clk period bounds them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks {lclk_f lclk_h}]
# The synchronizers sample at any phase of fab_clk, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks {lclk_f lclk_h}]

# link clocks to fab_clk
# The Gray free pointer, the return fifo's Gray pointer and the reset status cross into
# synchronizers, and the fifo words are read only after the synchronized pointer has passed them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks {lclk_f lclk_h}] -to [get_clocks fab_clk]
# The fab_clk side samples the pointers at any phase and reads only settled words, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks {lclk_f lclk_h}] -to [get_clocks fab_clk]

# between the link clocks
# The clock switch hands the rate request from one link clock to the other through synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks lclk_f] -to [get_clocks lclk_h]
# The lclk_h synchronizers sample the lclk_f side at any phase, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks lclk_f] -to [get_clocks lclk_h]
# The clock switch hands the rate request back from lclk_h to lclk_f through synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks lclk_h] -to [get_clocks lclk_f]
# The lclk_f synchronizers sample the lclk_h side at any phase, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks lclk_h] -to [get_clocks lclk_f]
