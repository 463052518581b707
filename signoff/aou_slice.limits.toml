# Slice partition of the atomic and ordering unit (one master, four placed copies)
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 1.5, fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 113.184 x 106.920 um, the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12101.7
