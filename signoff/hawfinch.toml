include = ["signoff/hawfinch.limits.toml", "signoff/hawfinch.common.toml"]
design = "design.json"

# Make gives its own build folder with -D build=..., and CI the placed lane's
# views with -D lane_views=...
[vars]
build = "build"
lane_views = "$build/lane/views"

[files]
synth = "$build/synth/hawfinch/hawfinch.v"
def = "$build/top/results/asap7/hawfinch/base/6_final.def"
gds = "$build/top/results/asap7/hawfinch/base/6_final.gds"
