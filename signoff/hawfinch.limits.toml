kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_128x64 = 3.0
fakeregfile_128x64 = 3.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b", "scan"]
period_ns = 0.9042
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b", "scan"]
period_ns = 1.3563
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_adp"]
modes = ["func_a", "func_b", "scan"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.port]]
name = ["cfr*"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["obs*"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["dac*"]
modes = ["func_a", "func_b"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["sts*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline at RTL freeze: four lanes at 58% utilization in a 4:1 strip, channels under 12 um
[[goal]]
figure = "die_area_um2"
max = 51300

[[goal]]
figure = "bench_samples_per_clock"
min = 4.0

[[goal]]
figure = "bench_latency_clocks"
max = 17

[[goal]]
figure = "bench_relock_clocks"
max = 64

[[goal]]
figure = "bench_update_cycles"
