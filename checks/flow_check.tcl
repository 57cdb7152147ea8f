# DESIGN
foreach lib $::env(FLOW_CHECK_LIBS) { read_liberty $lib }
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set mode $::env(FLOW_CHECK_MODE)
set failed {}

# CONSTRAINTS
# The timer only warns when a search in the SDC finds nothing, so each search that is not asked to
# be quiet is wrapped here and an empty result fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  set original [namespace origin ::$command]
  rename ::$command {}
  proc ::$command {args} [string map [list @ $original] {
    set found [@ {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "[namespace tail @] $args"
    }
    return $found
  }]
}
foreach sdc $::env(FLOW_CHECK_SDC) { read_sdc $sdc }
puts "unmatched $mode: [llength $unmatched] searches find nothing"
foreach search $unmatched { puts "  $search" }
if {[llength $unmatched]} { lappend failed unmatched }

# TIMING SET-UP
# Unconstrained endpoints, missing port delays, unclocked or multiply clocked registers, loops and
# generated clocks. The report is read back, because the return value of the command differs
# between OpenROAD builds.
set report $::env(FLOW_CHECK_REPORT)
check_setup -verbose > $report
set stream [open $report]
set lines [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream
puts "timing set-up $mode: [llength $lines] lines"
foreach line [lrange $lines 0 19] { puts "  $line" }
if {[llength $lines]} { lappend failed setup }

# PLACEMENT
# A macro or cell off its site, outside the core or on another fails here.
if {[catch {check_placement -verbose} message]} {
  puts "placement $mode: $message"
  lappend failed placement
} else {
  puts "placement $mode: legal"
}
set outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  macro [$inst getName] unplaced or outside the die"
    incr outside
  }
}
if {$outside} { lappend failed macros }

# SUPPLIES
# Supply pins are taken as the database holds them, without connecting them again, so that a cell
# added after the grid was built and left floating is found.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$open < 20} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $wanted" }
      incr open
    }
  }
}
puts "supply pins $mode: $open not on their net"
if {$open} { lappend failed supply_pins }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    puts "grid $net: $message"
    lappend failed grid_$net
  }
}

# VERDICT
if {[llength $failed]} {
  puts "FLOW CHECK FAIL $mode: [join $failed {, }]"
  exit 1
}
puts "FLOW CHECK PASS $mode"
