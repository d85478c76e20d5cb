# Meerane-BSE, from the specification's implementation targets
kind = "block"
kit = "asap7"

# planned size 50,000 cells as placed; the setting is a ceiling at twice that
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
period_ns = 1.778
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# ports: AXI4-Lite first, since the first entry that matches binds
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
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

# outline, fixed at RTL freeze: a 1.2:1 die of 209.304 x 174.420 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 36506.0
max = 36507.0

# power recovery at the same clock, outline and bars: at most 48 mW at TT on
# the sustained workload, 21 mW of it the fixed 3 mW for each of the seven
# SRAMs (71.6 mW before the recovery)
[[goal]]
figure = "power_mw"
max = 48.0
