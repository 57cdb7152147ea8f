# The layout is built in func_a, the mode with the shortest lane period.
foreach name {clocks environment crossings func_a} {
  source $::env(HAWFINCH_ROOT)/constraints/hawfinch/$name.sdc
}

# SCAN CLOCK
# scan_clk is a clock here too, though func_a's case analysis keeps it off the
# trees, so that repair leaves its wires to the two test selects alone. Repair
# buffered it as data, and in shift the lane-clock tree started 300 ps after
# the clk_adp tree.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
