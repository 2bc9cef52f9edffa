source constraints/wtb_chan/clocks.sdc

# The timing view serves every mode at the top, so both gates of the glitch-free mux and the
# test muxes stay free. Every register then sees its functional clocks and scan_clk, and the
# top holds the pins of the clocks that a mode leaves unused.

# The view is of capture, with the scan flops taking D and the clock gates following their enables.
set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]
