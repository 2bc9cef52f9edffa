source constraints/wtb_chan/full.sdc

# The flow times full rate with scan_en free of case analysis, so that repair buffers its net
# and times the shift paths into SI as well. scan_en itself is constant in every sign-off mode,
# so its paths are not timed here: at the fab_clk period they would only grow its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock fab_clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# A chain that starts in the link domain takes scan_in on that domain's clock in shift mode, and
# the fabric clock's budget does not reach it. The scan inputs get the link clock's hold budget
# as well, so that hold repair pads those first hops. They get no setup budget against it: at
# 566 ps past the link clock's mean arrival, the bound on link-to-fabric crossings left no room
# for that padding, and repair took it out again (run chan-route-4).
set link [at_mean_arrival lclk_f]
set_input_delay {*}$link -min 0 -add_delay $scan_inputs
