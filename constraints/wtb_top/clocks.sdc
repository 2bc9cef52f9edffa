create_clock -name fab_clk -period 943 [get_ports fab_clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
foreach channel {0 1 2 3} {
  create_clock -name lclk_f$channel -period 1000 [get_ports lclk_f$channel]
  create_clock -name lclk_h$channel -period 2000 [get_ports lclk_h$channel]
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 28.3 [get_clocks fab_clk]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks lclk_f*]
set_clock_uncertainty -setup 60 [get_clocks lclk_h*]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The write buffer macros have only a typical view, so their arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# The link clocks run straight from their ports to the partition pins, with no tree at this
# level, so they are timed with the latency that the partitions' views give from the start.
set_propagated_clock [get_clocks {lclk_f* lclk_h*}]
