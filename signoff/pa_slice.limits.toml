kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_latency_max_cycles"
max = 10

# outline at RTL freeze: six macros and their pin access bound it (85.05 x 143.37 um)
[[goal]]
figure = "die_area_um2"
max = 12300
