kind = "block"
kit = "asap7"
cells = 76000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "sustained_over_architecture"
value = "bench_lookups_per_kclk / (500.0 * bench_lanes)"
min = 1.0

[[goal]]
figure = "bench_lookups_per_kclk"
min = 844

[[goal]]
figure = "bench_level_cycles"
max = 8

# outline fixed at RTL freeze: the 2:1 bounding box of 956.88 x 478.44 um
[[goal]]
figure = "die_area_um2"
max = 457810
