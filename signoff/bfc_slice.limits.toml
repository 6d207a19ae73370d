# Pepino-BFC slice: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { thermal_sensor = 2.1 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.672
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]

[[goal]]
figure = "bench_lane_rate_tier1_miss"
min = 1.0

[[goal]]
figure = "bench_lane_rate_tier1_pass"
min = 0.4

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline: four tiles at 63% utilization and three plain channels of at most 12 um set the
# width (855.5 um); a rectangle twice as wide as tall then gives 855.5 x 427.8 um.
[[goal]]
figure = "die_area_um2"
max = 366000
