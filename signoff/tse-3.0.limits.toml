kind = "block"
kit = "asap7"

# ceiling at twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.5
# the bench's workload run, as for releases 1.2 and 2.0
workload = "test=workload"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# residual intake
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# decision output
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# reset and scan ports in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# throughput, scaled by the lane count
[[goal]]
figure = "cu16_lane_cycles"
value = "bench_cu16_cycles * bench_lanes"
max = 12800

[[goal]]
figure = "cu32_lane_cycles"
value = "bench_cu32_cycles * bench_lanes"
max = 102400

# latency from the last residual beat
[[goal]]
figure = "cu16_latency_lane_cycles"
value = "(bench_cu16_latency - 40) * bench_lanes"
max = 25600

[[goal]]
figure = "cu32_latency_lane_cycles"
value = "(bench_cu32_latency - 40) * bench_lanes"
max = 204800

# the compact outline: the L sized for 65% utilization at the floorplan
# around a notch of the reference cache's own size (75.816 x 85.320 um);
# 13.7% below the 35,925.5 um2 of releases 1.0 to 2.0
[[goal]]
figure = "die_area_um2"
max = 31000

# power outside the macros on the workload at TT, as for release 2.0:
# 15% below release 1.2's 19.2 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - macro_power_mw"
max = 16.3
