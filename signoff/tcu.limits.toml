# Tag check unit: limits from the specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pol_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_checks_per_cycle"
min = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline frozen at RTL freeze: the bounding box of the L, 207.36 by 190.08 um
[[goal]]
figure = "die_area_um2"
max = 39415
