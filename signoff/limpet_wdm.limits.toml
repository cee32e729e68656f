kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 16.954

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.477

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# interface budgets
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "sm_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 9.3]

[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

# throughput and latency
[[goal]]
figure = "bench_finger_cycles"
max = 48

[[goal]]
figure = "finger_lane_cycles"
value = "bench_finger_cycles * bench_lanes"
max = 64

[[goal]]
figure = "latency_slack_cycles"
value = "28 + 64 / bench_lanes - bench_latency_cycles"
min = 0

# outline fixed at rtl freeze: 3780.00 x 945.00 um, 4:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3572100
