# Chilkat-WTB top level: the specification's limits
kind = "block"
kit = "asap7"
# planned size corrected from the first synthesis: 66,549 cells with STREAMS at its minimum of 8
cells = 133000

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
name = ["cfg_clk*"]
modes = ["full", "half", "shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# flit ports, against the lclk pin edge (adapter flops clocked 150 ps after it)
[[timing.port]]
name = ["lnk*"]
modes = ["full"]
input_ns = [0.230, 0.800]
output_ns = [-0.200, 0.500]
against = "pin"

[[timing.port]]
name = ["lnk*"]
modes = ["half"]
input_ns = [0.230, 1.450]
output_ns = [-0.200, 1.150]
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["full", "half"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["cfg_*"]
modes = ["full", "half"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5

[[goal]]
figure = "bench_full_rate_writes_per_kcycle"
min = 800

[[goal]]
figure = "bench_half_rate_writes_per_kcycle"
min = 500

# outline at RTL freeze: four partitions in a row with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 125000
