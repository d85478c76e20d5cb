# Meerane-BSE three-port derivative (PORTS = 3, nine SRAMs), from the
# specification's implementation targets, which it shares with the
# two-port block at the same clock, rate and bars
kind = "block"
kit = "asap7"

# planned size about 60,000 cells as placed when the derivative was filed
# (the two-port block's 53,552 placed cells and one more port's
# accumulators, despreader comb, update datapath and channel stores); the
# specification corrects it to about 66,000 from the trial synthesis at three
# ports; the ceiling stays at 120,000, 1.8 times the corrected plan
cells = 120000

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

# throughput and latency at three ports, from the sustained workload run
[[goal]]
figure = "bench_cycles_per_symbol"
max = 3168

[[goal]]
figure = "bench_latency_cycles"
max = 10

# power budget at TT on the sustained workload: 27 mW for the nine SRAMs at
# 3 mW each, and 33 mW for the rest, one and a half times the two-port
# block's own 22.3 mW (release 1.3), though the FFT, crossbar and clock
# root do not grow with the ports
[[goal]]
figure = "power_mw"
max = 60.0

# outline, fixed at the derivative's RTL freeze: 233.28 by 194.40 um
# (52% starting utilization of its own synthesis, 1.2:1)
[[goal]]
figure = "die_area_um2"
min = 45349.1
max = 45350.1
