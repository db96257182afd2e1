# Kalimba-LOD specification limits
kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Power at the workload, on which the static drop rests: the whole workload run in the functional mode,
# with the SRAM power of the specification
[power]
workload = "test=workload"
mode = "func"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64 = 2.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets by interface
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "isect_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency
[[goal]]
figure = "bench_cached_hits_per_cycle"
min = 1.0

[[goal]]
figure = "miss_vertices_per_lane_cycle"
value = "bench_miss_vertices_per_cycle / bench_lanes"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 18

[[goal]]
figure = "bench_node_latency_cycles"
min = 2
max = 2

# Outline fixed at RTL freeze: 306.72 x 193.32 um die, from 62% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
min = 59294
max = 59296
