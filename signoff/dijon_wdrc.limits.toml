kind = "block"
kit = "ihp-sg13g2"
cells = 185000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[goal]]
figure = "bench_sample_interval_cycles"
max = 576

[[goal]]
figure = "bench_min_latency_cycles"
min = 800

[[goal]]
figure = "bench_max_latency_cycles"
max = 800

[[goal]]
figure = "die_area_um2"
max = 5470836
