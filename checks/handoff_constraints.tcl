set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-6s %-7s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $::mode $::corner $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "HANDOFF SDC [expr {$::failures ? "FAIL" : "PASS"}] $::mode $::corner"
  exit [expr {$::failures ? 1 : 0}]
}

if {[catch {source $::env(HANDOFF_LOAD)} message]} {
  result design 0 $message
  finish
}

# CONSTRAINTS
# Every warning while reading counts, since a search that matches nothing
# only warns. The project's constraints find their reference registers on
# the routed tree.
set ::clock_tree_built 1
set text ""
foreach file $::env(HANDOFF_CHECK_SDC) {
  if {![file readable $file]} {
    result read 0 "cannot read $file"
    finish
  }
  if {[catch {with_output_to_variable part { read_sdc $file }} message]} {
    result read 0 "$file: $message"
    finish
  }
  append text $part
}
set warnings [lsearch -all -inline -regexp [split $text \n] {not found|match}]
result unmatched [expr {![llength $warnings]}] "[llength $warnings] searches that match nothing [lrange $warnings 0 2]"

# PLAIN SDC
# The hand-off file must stand alone in any timer: SDC commands and object
# searches only, with no variable, source or helper, and a comment in the
# paragraph of every exception and case analysis.
if {[info exists ::env(HANDOFF_CHECK_AGAINST)]} {
  set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_clock_groups set_clock_gating_check set_input_delay set_output_delay set_driving_cell set_drive set_input_transition
    set_load set_fanout_load set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_case_analysis
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_sense set_ideal_network
    set_data_check set_max_time_borrow set_units set_operating_conditions set_wire_load_model group_path
  }
  set sdc_searches {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers}
  set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups}
  set foreign {}
  set unexplained {}
  foreach file $::env(HANDOFF_CHECK_SDC) {
    set chunk ""
    set explained 0
    set number 0
    foreach line [split [read [open $file]] \n] {
      incr number
      set trimmed [string trim $line]
      if {$chunk eq ""} {
        if {$trimmed eq ""} {
          set explained 0
          continue
        }
        if {[string match #* $trimmed]} {
          set explained 1
          continue
        }
      }
      append chunk $line \n
      if {![info complete $chunk]} {
        continue
      }
      set command [lindex [regexp -inline {^\s*(\S+)} $chunk] 1]
      set inner [lmap {match space name} [regexp -all -inline {(^|\s)\[([A-Za-z_]+)} $chunk] { set name }]
      set strange [lsearch -all -inline -not -regexp $inner "^([join $sdc_searches |])$"]
      if {$command ni $sdc_commands || [llength $strange] || [regexp {[$;]|-reference_pin} $chunk]} {
        lappend foreign "[file tail $file]:$number:[string range [string trim $chunk] 0 40]"
      }
      if {$command in $exceptions && !$explained} {
        lappend unexplained "[file tail $file]:$number"
      }
      set chunk ""
    }
  }
  result plain [expr {![llength $foreign]}] "[llength $foreign] lines that are not plain SDC [lrange $foreign 0 2]"
  result reasons [expr {![llength $unexplained]}] "[llength $unexplained] exceptions without a comment [lrange $unexplained 0 3]"
}

# PORT SLACK
# The worst setup and hold slack of the paths that start at each input port
# and of those that end at each output port.
proc worst {side direction port} {
  if {[catch {find_timing_paths -path_delay $side -$direction $port -group_path_count 1 -endpoint_path_count 1} ends]} {
    return ""
  }
  set slacks [lmap end $ends { get_property $end slack }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

set figures {}
foreach side {max min} {
  foreach {group direction ports} [list inputs from [all_inputs] outputs to [all_outputs]] {
    foreach port $ports {
      set slack [worst $side $direction $port]
      if {$slack ne ""} {
        dict set figures $side $group [get_full_name $port] $slack
      }
    }
  }
}

# The project's run writes its figures, and the hand-off run compares.
if {[info exists ::env(HANDOFF_CHECK_WRITE)]} {
  set file [open $::env(HANDOFF_CHECK_WRITE) w]
  puts $file $figures
  close $file
  foreach side {max min} {
    foreach group {inputs outputs} {
      if {[dict exists $figures $side $group]} {
        puts [format "info  %-6s %-7s %-14s %d ports" $mode $corner "$side $group" [dict size [dict get $figures $side $group]]]
      }
    }
  }
  exit [expr {$failures ? 1 : 0}]
}

if {![file readable $::env(HANDOFF_CHECK_AGAINST)]} {
  result reference 0 "no figures of the project's constraints in $::env(HANDOFF_CHECK_AGAINST)"
  finish
}
set reference [read [open $::env(HANDOFF_CHECK_AGAINST)]]
set tolerance $::env(HANDOFF_CHECK_TOLERANCE)

# NO EASIER THAN THE PROJECT'S
# The project's budgets refer to a register inside the block and take credit
# for the clock path that a port register shares with it, which the virtual
# clocks cannot give. A port may therefore have less slack in the plain file,
# but never more than the tolerance above the project's, and a port that
# only one of the two times fails.
foreach {side kind} {max setup min hold} {
  foreach group {inputs outputs} {
    set mine [expr {[dict exists $figures $side $group] ? [dict get $figures $side $group] : {}}]
    set theirs [expr {[dict exists $reference $side $group] ? [dict get $reference $side $group] : {}}]
    set easier {}
    set gains {}
    foreach port [lsort -unique [concat [dict keys $mine] [dict keys $theirs]]] {
      if {![dict exists $mine $port] || ![dict exists $theirs $port]} {
        lappend easier "$port:unpaired"
        continue
      }
      set gain [expr {[dict get $mine $port] - [dict get $theirs $port]}]
      lappend gains [list $gain $port]
      if {$gain > $tolerance} {
        lappend easier [format "%s:+%.1f" $port $gain]
      }
    }
    set range "no pairs"
    if {[llength $gains]} {
      set gains [lsort -real -index 0 $gains]
      set range [format "slack changes from %.1f ps at %s to %.1f ps at %s" {*}[lindex $gains 0] {*}[lindex $gains end]]
    }
    result ${kind}_$group [expr {[dict size $theirs] && ![llength $easier]}] \
      "[dict size $theirs] ports, $range, allowed up to $tolerance ps, [llength $easier] easier[expr {[llength $easier] ? " [lrange $easier 0 3]" : ""}]"
  }
}

# MET
# The plain file is what the chip times the block with, so every path must
# meet it in every mode and corner, the port paths and the block's own.
foreach {side kind} {max setup min hold} {
  set slacks {}
  foreach group {inputs outputs} {
    if {[dict exists $figures $side $group]} {
      dict for {port slack} [dict get $figures $side $group] {
        lappend slacks [list $slack $port]
      }
    }
  }
  set project {}
  foreach group {inputs outputs} {
    if {[dict exists $reference $side $group]} {
      dict for {port slack} [dict get $reference $side $group] {
        lappend project [list $slack $port]
      }
    }
  }
  if {![llength $slacks] || ![llength $project]} {
    result met_$kind 0 "no port paths"
    continue
  }
  set slacks [lsort -real -index 0 $slacks]
  set negative [lmap item $slacks { expr {[lindex $item 0] < 0 ? [lindex $item 1] : [continue]} }]
  set design [worst_slack -$side]
  result met_$kind [expr {![llength $negative] && $design >= 0}] \
    [format "worst port %.1f ps at %s, project %.1f ps at %s, whole block %.1f ps, %d ports negative%s" \
       {*}[lindex $slacks 0] {*}[lindex [lsort -real -index 0 $project] 0] $design [llength $negative] \
       [expr {[llength $negative] ? " [lrange $negative 0 3]" : ""}]]
}
finish
