# Top level of the atomic and ordering unit, four slices placed as hardened partitions
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "fab*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "llc*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "d2h_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "h2d_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_atomics_per_kcycle"
min = 3960

[[goal]]
figure = "bench_line_atomics_per_kcycle"
min = 990

[[goal]]
figure = "bench_request_latency_cycles"
max = 11

[[goal]]
figure = "bench_return_latency_cycles"
max = 9

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# outline at RTL freeze: 312.768 x 218.160 um bounding box, notch included
[[goal]]
figure = "die_area_um2"
max = 68233.5
