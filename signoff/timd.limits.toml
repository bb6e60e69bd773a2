kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_fanout = 24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "lb_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.50]
output_ns = [0.0, 2.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram_256x64 = 1.0

[routing]
top_layer = "M7"

[[goal]]
figure = "latency4_cycles_over"
value = "bench_latency4_cycles - 26 - 192 / bench_lanes"
max = 0

[[goal]]
figure = "cu16_cycles_over"
value = "bench_cu16_cycles - 832 / bench_lanes"
max = 0.99

# Frozen outline, sized for 52% starting utilization over the L
[[goal]]
figure = "die_area_um2"
max = 65800

[[goal]]
figure = "die_width_um"
max = 303.5

[[goal]]
figure = "die_height_um"
max = 216.85
