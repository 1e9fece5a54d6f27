kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells, as the requirements estimate
cells = 31000

[limits]
# 2% of the supply at 1.25 times the workload's power; static drop scales linearly with load current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "capture"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

# shift clocks
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# streams
[[timing.port]]
name = ["video_*", "refill_*", "score_*", "det_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# register interface
[[timing.port]]
name = "s_axil_*"
modes = ["func", "capture"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 10

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: 4096 cells a spoke at one cell a lane a cycle, plus fill
[[goal]]
figure = "spoke_fill_cycles"
value = "bench_spoke_cycles - 4096 / bench_lanes"
max = 32

[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline at RTL freeze: 53% starting utilization at 1.5:1, die 2,917.44 x 1,954.26 um
[[goal]]
figure = "die_area_um2"
max = 5701500
