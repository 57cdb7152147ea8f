# MEMORY CLOCK PINS
# Each memory clock pin joins the clock net of the nearest register that its
# root net clocked before the tree, so that it is clocked with the registers
# around it. The tree builder may copy the root's gate, so the leaves are
# found from the registers, not by walking down from the root.
set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e30
  foreach name [dict get $::root_registers $root_name] {
    set register [$block findInst $name]
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $px) + abs($ry - $py)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "post cts: no register of $root_name for $inst_name/$pin_name"
  }
  set net [[$best findITerm CLK] getNet]
  $pin connect $net
  puts [format "post cts: %s/%s on %s with %s, %.1f um away" $inst_name $pin_name [$net getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# CONSTRAINTS
# The port budgets now count from the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
