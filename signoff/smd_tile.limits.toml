kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline: the tile's outline at 58% utilization of its placed cells.
[[goal]]
figure = "die_area_um2"
max = 6350
