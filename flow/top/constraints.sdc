# The layout is built in func_a, the mode with the shortest lane period.
foreach name {clocks environment crossings func_a} {
  source $::env(HAWFINCH_ROOT)/constraints/hawfinch/$name.sdc
}
