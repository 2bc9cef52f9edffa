source constraints/wtb_chan/full.sdc

# The flow times full rate with scan_en free, so that repair buffers the scan enable net and
# times the shift paths into SI as well. Sign-off's modes hold scan_en by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock fab_clk [get_ports scan_en]
# scan_en changes only while the clocks are stopped, so its net needs buffering but no hold padding.
set_false_path -hold -from [get_ports scan_en]
