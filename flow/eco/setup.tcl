# CORNERS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# ROUTING
# The layers and the capacity cut are those that the top was routed with.
proc eco_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# REPAIR MARGINS
# The top's own repair margins (flow/top/config.mk), in ps and percent.
set eco_setup_margin 10
set eco_hold_margin 15
set eco_slew_margin 10
set eco_cap_margin 10
