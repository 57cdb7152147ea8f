kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["*"]
modes = ["func_a"]
period_ns = 0.9042
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func_b"]
period_ns = 1.3563
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# Outline at RTL freeze: the routed lane's 3,669 um2 of cells at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 6500
