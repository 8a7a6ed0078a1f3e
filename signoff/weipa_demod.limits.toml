kind = "block"
kit = "ihp-sg13g2"

# about 31,000 placed cells, as the requirements give
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

# sample interface
[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 4.0]

# fabric link
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# throughput
[[goal]]
figure = "bench_fft4096_cycles"
max = 24999

[[goal]]
figure = "bench_missed_windows"
max = 0

# outline fixed at RTL freeze: 2,128.80 x 3,186.54 um, 1.5:1 at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 6783400
max = 6783600
