# DESIGN AND MODE
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }

set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set wanted $::env(CHECK_CLOCK)

# CLOCK PINS
# Keyed by odb's terminal, which the walk below meets.
set clock_pins {}
foreach pin [all_registers -clock_pins] { dict set clock_pins [sta::sta_to_db_pin $pin] $pin }
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_macro]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property [get_property $pin lib_pin] is_clock]} { dict set clock_pins [sta::sta_to_db_pin $pin] $pin }
  }
}

# SINKS OF THE LANE CLOCK
# The walk passes through every cell on the way (buffers, the test select, clock gates) and stops
# at clock pins.
set root [$block findNet $::env(CHECK_ROOT)]
if {$root eq "NULL"} { error "clocked registers: no net $::env(CHECK_ROOT) in $::env(CHECK_TOP)" }
set pending [list $root]
set seen [dict create [$root getName] 1]
set sinks {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_pins $iterm]} {
      lappend sinks [dict get $clock_pins $iterm]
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
# Every sink must see the mode's own source. A clock gate whose enable is held at 1 passes no
# rising edge in the timer, and the pins behind it would then be left untimed in the flow.
set unclocked {}
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$wanted ni $clocks} { lappend unclocked [get_full_name $pin] }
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
