kind = "block"
kit = "asap7"
cells = 58000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze: 140.94 x 93.96 um, the 62% utilization size
[[goal]]
figure = "die_area_um2"
max = 13243
