# derivative with parity-protected memories at 1.35 GHz: the same clocks, port budgets, power
# and limits as the 1.35 GHz grade, with zone banks of 256x34 words
kind = "block"
kit = "asap7"
# cells is a ceiling, twice the estimate of about 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the 256x34 zone bank at the 256x32 figure of 3 mW scaled by its width
macro_mw = { fakeram7_256x34 = 3.2, fakeram_256x64 = 5.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["vi_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["vo_*"]
modes = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["h*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline of the derivative: a 2:1 rectangle from 63% utilization of its own cells and macros,
# within the 25,600 um2 footprint that the next controller reserves
[[goal]]
figure = "die_area_um2"
max = 25600.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
