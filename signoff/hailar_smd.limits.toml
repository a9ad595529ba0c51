kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "dly_*"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "seed_*"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "sync_found"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_sync_latency_cycles"
max = 19

# Outline: the bounding box of the L that holds eight tiles at 58%
# utilization, 8 um column channels, a 10 um spine and the top region under
# the notch, at 2.5:1.
[[goal]]
figure = "die_area_um2"
max = 104000
