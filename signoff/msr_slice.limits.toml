kind = "block"
kit = "asap7"
cells = 72000

[timing]
max_slew_ns = 0.140
max_delay_ns = 0.640

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

[[goal]]
figure = "bench_lane_rate_permille"
min = 1000

# outline at 62% utilisation of the routed cells and macros
[[goal]]
figure = "die_area_um2"
min = 14200
max = 15300
