source constraints/wtb_top/clocks.sdc

# The timing view serves every mode at the chiplet, so the test muxes stay free and every
# register sees its functional clock and scan_clk.

# The view is of capture, with the scan flops taking D and the clock gates following their enables.
set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]
