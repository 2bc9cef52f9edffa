source constraints/wtb_top/full.sdc

# The flow times full rate with scan_en free of case analysis, so that repair buffers its net
# and times the shift paths into SI as well. scan_en itself is constant in every sign-off mode,
# so its paths are not timed here: at the fab_clk period they would only grow its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock fab_clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# A partition's chain ends on a lockup latch that opens on the falling edge, so its scan_out
# reaches the next chain's first flop half a period and the partition's tree late. That hop
# runs only in shift, at the scan clock's period, where sign-off times it; the flow keeps its
# hold check so that repair still pads it.
set_false_path -setup -through [get_pins u_chan*/scan_out*]
