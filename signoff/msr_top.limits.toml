kind = "block"
kit = "asap7"
cells = 68000

[timing]
max_slew_ns = 0.140
max_delay_ns = 0.640

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "plc*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spray_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[[goal]]
figure = "bench_lane_rate_permille"
min = 1000

[[goal]]
figure = "bench_placement_latency_cycles"
max = 13

# outline: two rows of four slices on the spine, 2:1, channels of 12 um at most
[[goal]]
figure = "die_area_um2"
max = 235000
