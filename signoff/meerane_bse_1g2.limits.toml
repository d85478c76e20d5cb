# Meerane-BSE speed grade at 1.2 GHz: the two-port block as a drop-in, with
# the same function cycle for cycle, outline, pins and power budget
kind = "block"
kit = "asap7"

# planned size about 50,000 cells as placed, as the two-port block; the
# setting is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3 mW for each SRAM, added to its Liberty power in the power and IR figures
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
# power is judged on the testbench's sustained workload
workload = "test=workload"

# clocks: the first entry that matches binds
# the divided clock, and its forwarded copy by its source port
[[timing.clock]]
name = ["lite_clk", "s_axil_aclk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# ports: the neighbours run on the same faster clock, so each budget keeps
# its share of the period (890 of 1,778, 355 and 400 of 889 ps)
# AXI4-Lite first, since the first entry that matches binds
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the sustained workload run of the testbench
[[goal]]
figure = "bench_cycles_per_symbol"
max = 3168

[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline of the two-port block, which the speed grade keeps as a drop-in:
# a 1.2:1 die of 209.304 x 174.420 um
[[goal]]
figure = "die_area_um2"
min = 36506.0
max = 36507.0

# power: the two-port block's budget at TT on the sustained workload, since
# the SoC's grid and bumps for each instance are sized for it
[[goal]]
figure = "power_mw"
max = 48.0
