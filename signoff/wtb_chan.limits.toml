# Chilkat-WTB channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["fab_clk*"]
modes = ["full", "half", "shift"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["lclk_f*"]
modes = ["full", "half", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lclk_h*"]
modes = ["full", "half", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.0

# outline at RTL freeze: 2:1 at 54% utilization of the placed netlist
[[goal]]
figure = "die_area_um2"
min = 7450
max = 7850
