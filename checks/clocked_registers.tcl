# DESIGN AND MODE
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }

set mode $::env(CHECK_MODE)
set wanted $::env(CHECK_CLOCK)

# INPUT PINS BY TERMINAL
# The walk goes over odb's terminals, and the timer needs its own pins back.
set pins_by_term {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  dict set pins_by_term [sta::sta_to_db_pin $pin] $pin
}

# SINKS OF THE LANE CLOCK
# The walk passes through every cell on the way (buffers, the OR, the test select, clock gates) and
# stops at flops and macros.
# The root is given as the pin that drives the lane clock, since synthesis renames inner nets.
set root_pin [get_pins -quiet $::env(CHECK_ROOT)]
if {![llength $root_pin]} { error "clocked registers: no pin $::env(CHECK_ROOT) in $::env(CHECK_TOP)" }
set root [[sta::sta_to_db_pin $root_pin] getNet]
set pending [list $root]
set seen [dict create [$root getName] 1]
set sinks {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks [dict get $pins_by_term $iterm]
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set next [$out getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend pending $next
    }
  }
}

# VERDICT
# Every sink must see a rising edge of the mode's own source. OpenSTA, which sign-off times with,
# passes no rising edge through a clock gate whose enable is held at 1, and the pins behind it
# would then be left untimed in the flow. The router's own timer passes it, so this check runs in
# OpenROAD, with the arrival walk of sign-off's helper, which the constraints have sourced.
sta::worst_slack_cmd max
set unclocked {}
foreach pin $sinks {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $wanted]} { lappend unclocked [get_full_name $pin] }
}
puts "clocked registers $mode: [llength $sinks] clock pins on $::env(CHECK_ROOT), [llength $unclocked] without $wanted"
foreach name [lrange $unclocked 0 19] { puts "  not clocked by $wanted: $name" }
if {![llength $sinks]} {
  puts "CLOCKED REGISTERS FAIL $mode: the lane clock reaches no clock pin"
  exit 1
}
if {[llength $unclocked]} {
  puts "CLOCKED REGISTERS FAIL $mode"
  exit 1
}
puts "CLOCKED REGISTERS PASS $mode"
