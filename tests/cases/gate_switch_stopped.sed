s/\.B\(\\u_clk_switch\.gated_h \)/.B(1'b0)/
