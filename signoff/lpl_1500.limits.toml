# speed grade 1.5 GHz: core_clk at 666.67 ps at SS, and the SRAMs' stated power scaled from
# 1.35 GHz to 1.5 GHz (3 and 5 mW times 1.5 / 1.35); every other limit as the 1.35 GHz grade
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 3.34, fakeram_256x64 = 5.56 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.66667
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

# the 1.35 GHz grade's outline, frozen at RTL freeze (223.02 x 111.51 um die from 63% utilization);
# the 1.5 GHz grade fits the same place in the strip
[[goal]]
figure = "die_area_um2"
max = 24869.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
