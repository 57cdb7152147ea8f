# MEMORY CLOCK PINS
# Each memory clock pin gets a buffer of its own beside it, a copy of the
# leaf buffer of the nearest register that its root net clocked before the
# tree, on that leaf buffer's input net. The memory is then clocked with the
# registers around it, and no leaf carries a memory pin's load. Joined to the
# leaf net itself, the memories were clocked up to 73 ps after the lanes'
# latest register. The tree builder may copy the root's gate, so the leaves
# are found from the registers, not by walking down from the root.
set block [ord::get_db_block]
set count 0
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
  set leaf [[$best findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "post cts: the leaf $inst_name/$pin_name would join has no buffer driving it"
  }
  set upper [[$driver findITerm A] getNet]
  incr count
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($px)}] [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "post cts: %s/%s on %s, a copy of %s on %s, %.1f um from %s" $inst_name $pin_name \
    [$net getName] [$driver getName] [$upper getName] [expr {$best_distance / 1000.0}] [$best getName]]
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_memory_*]
set_dont_touch [get_nets clknet_memory_*]

# CONSTRAINTS
# The port budgets now count from the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
