include = "signoff/hawfinch_lane.limits.toml"
design = "designs/hawfinch_lane.json"

# Make gives its own build folder with -D build=...
[vars]
build = "build"

[files]
synth = "$build/synth/hawfinch_lane/hawfinch_lane.v"
def = "$build/lane/results/asap7/hawfinch_lane/base/6_final.def"
gds = "$build/lane/results/asap7/hawfinch_lane/base/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/hawfinch_lane/func_a.sdc", "constraints/hawfinch_lane/environment.sdc", "constraints/hawfinch_lane/ports.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/hawfinch_lane/func_b.sdc", "constraints/hawfinch_lane/environment.sdc", "constraints/hawfinch_lane/ports.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hawfinch_lane/scan.sdc", "constraints/hawfinch_lane/environment.sdc", "constraints/hawfinch_lane/ports.sdc"]

# Port budgets, as the lane's constraints derive them from the top's.
[[timing.port]]
name = ["in_data*", "in_valid"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["out_data*", "out_valid"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["nbr_data*", "nbr_valid"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["left_*", "right_*"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["cfg_*", "mute", "rst_n"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# TOP MEMORIES
# The lane is tested inside the top's bench, whose files hold the top's memory wrappers.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]
