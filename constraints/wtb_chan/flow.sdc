source constraints/wtb_chan/full.sdc

# The flow times full rate with scan_en free of case analysis, so that repair buffers its net
# and times the shift paths into SI as well. scan_en itself is constant in every sign-off mode,
# so its paths are not timed here: at the fab_clk period they would only grow its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock fab_clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair splits a net above 64 loads. The placement repair left a BUFx10 repeater with 107 loads,
# whose routed wires gave 327 ps of slew at FF against 320 ps (run chan-route-6), and slew repair
# on estimated wires never saw it.
set_max_fanout 64 [current_design]
