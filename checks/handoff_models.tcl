set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-13s %-6s %-7s %-13s %s" [expr {$ok ? "pass" : "FAIL"}] $::design $::mode $::corner $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "HANDOFF MODEL [expr {$::failures ? "FAIL" : "PASS"}] $::design $::mode $::corner $::side"
  exit [expr {$::failures ? 1 : 0}]
}

proc stop {item message} {
  result $item 0 $message
  finish
}

foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_SDC) $::env(HANDOFF_NETLIST)] {
  if {![file readable $path]} {
    stop inputs "cannot read $path"
  }
}

# DESIGN
# The full design is flat: the hand-off netlist, with the parasitics of
# the level and of each hardened block inside it. The model stands in a
# shell with the level's ports.
if {[catch {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
} message]} {
  stop libraries $message
}

if {$side eq "full"} {
  if {[catch {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
    read_spef $::env(HANDOFF_SPEF)
    set blocks {}
    if {$::env(HANDOFF_BLOCK) ne ""} {
      set blocks [lmap cell [get_cells *] {
        expr {[get_property $cell ref_name] eq $::env(HANDOFF_BLOCK) ? [get_full_name $cell] : [continue]}
      }]
      foreach block $blocks {
        read_spef -path $block $::env(HANDOFF_BLOCK_SPEF)
      }
    }
  } message]} {
    stop design $message
  }
  result blocks [expr {$::env(HANDOFF_BLOCK) eq "" || [llength $blocks] > 0}] \
    "[llength $blocks] blocks linked from the netlist [join $blocks]"
} else {
  set text [read [open $::env(HANDOFF_NETLIST)]]
  if {![regexp "module $design \\((.*?)\\);(.*?)\n\\s*\n" $text -> names body]} {
    stop shell "no module $design in $::env(HANDOFF_NETLIST)"
  }
  set declarations {}
  set connections {}
  foreach line [split $body \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      lappend declarations "  $direction $range$port;"
      lappend connections "    .$port\($port\)"
    }
  }
  set shell $::env(HANDOFF_WORK)/${design}_shell.v
  set file [open $shell w]
  puts $file "module ${design}_shell ([string map {" " "" "\n" ""} $names]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  if {[catch {
    read_verilog $shell
    link_design ${design}_shell
  } message]} {
    stop shell $message
  }
  result shell [expr {[llength $connections] > 0}] "[llength $connections] ports"
}

# CONSTRAINTS
# Those that the model was written with. Beside the model, only the derates
# and what acts on its ports stay: the model's arcs already hold the case
# analysis and the exceptions inside, but no derate.
set lines {}
foreach line [split [read [open $::env(HANDOFF_SDC)]] \n] {
  if {![regexp {^\s*([^#\s]\S*)} $line -> command] || $command in $::env(HANDOFF_DROP)} {
    continue
  }
  if {$side eq "model" && [regexp {get_(pins|cells|lib_cells|nets)} $line]} {
    continue
  }
  lappend lines $line
}
set path $::env(HANDOFF_WORK)/${design}_${mode}_${corner}_$side.sdc
set file [open $path w]
puts $file [join $lines \n]
close $file
if {[catch {with_output_to_variable text { read_sdc $path }} message]} {
  stop constraints $message
}
set warnings [lsearch -all -inline -regexp [split $text \n] {not found|match}]
result constraints [expr {![llength $warnings]}] \
  "[llength $lines] commands, [llength $warnings] searches that match nothing [lrange $warnings 0 1]"

# PATHS
# The full design picks the ports among those with a budget: the input with
# the worst setup slack to a register and the output with the worst setup
# slack from one. Both sides then time those ports for setup and hold.
proc slack {delay direction port} {
  set ends [find_timing_paths -path_delay $delay -$direction [get_ports $port] -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc worst_port {direction ports} {
  set ends [find_timing_paths -path_delay max -$direction $ports -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set point [get_property $end [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]
    set port [get_full_name $point]
    if {[llength [get_ports -quiet $port]]} {
      return $port
    }
  }
  return ""
}

set figures $::env(HANDOFF_WORK)/${design}_${mode}_${corner}_paths.txt
if {$side eq "full"} {
  foreach command {set_input_delay set_output_delay} {
    set budgeted($command) {}
    foreach line $lines {
      if {[regexp "^$command \[^\\\[\]*(\\\[get_ports .*\\\])\\s*\$" $line -> search]} {
        lappend budgeted($command) {*}[subst $search]
      }
    }
  }
  set paths {}
  foreach {group direction ports} [list input from $budgeted(set_input_delay) output to $budgeted(set_output_delay)] {
    set port [expr {[llength $ports] ? [worst_port $direction $ports] : ""}]
    if {$port eq ""} {
      result $group 0 "no path from or to a port"
      continue
    }
    foreach delay {max min} {
      lappend paths [list $group $direction $port $delay [slack $delay $direction $port]]
    }
  }
  set file [open $figures w]
  puts $file $paths
  close $file
  foreach path $paths {
    puts [format "info  %-13s %-6s %-7s %s" $design $mode $corner $path]
  }
  finish
}

if {![file readable $figures]} {
  stop paths "no paths of the full design in $figures"
}
set tolerance $::env(HANDOFF_TOLERANCE)
foreach path [read [open $figures]] {
  lassign $path group direction port delay full
  set item "${group}_[expr {$delay eq "max" ? "setup" : "hold"}]"
  set model [slack $delay $direction $port]
  if {$full eq "" || $model eq ""} {
    result $item 0 "$port: full design [expr {$full eq "" ? "no path" : $full}], model [expr {$model eq "" ? "no path" : $model}]"
    continue
  }
  set difference [expr {$model - $full}]
  result $item [expr {abs($difference) <= $tolerance}] \
    [format "%s: model %.1f ps, full design %.1f ps, difference %.1f ps, tolerance %s ps" $port $model $full $difference $tolerance]
}
finish
