# The layout is built in func_a, the mode with the shortest period.
foreach name {func_a environment ports} {
  source $::env(HAWFINCH_ROOT)/constraints/hawfinch_lane/$name.sdc
}
