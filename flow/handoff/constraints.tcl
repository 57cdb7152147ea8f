source [file join [file dirname [info script]] load.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sources $::env(HANDOFF_SDC)

# PROJECT CONSTRAINTS
# Read as the sign-off reads them, on the routed tree, so that the port
# budgets find their reference registers.
set ::clock_tree_built 1
foreach file $sources {
  read_sdc $file
}

# CLOCK LATENCY AT THE PORT REGISTERS
# For every clock that a port budget refers to: the mean arrival over its
# registers, and the early and late arrival at the register that the
# budgets take as reference.
proc arrivals {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "hand-off: no rising arrival of $clock at [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

proc measure {clock} {
  if {![info exists ::latency($clock)]} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "hand-off: $clock has no propagated tree to refer its ports to"
    }
    set pin [lindex $words $index+1]
    lassign [arrivals $clock $pin] early late
    set ::latency($clock) [list [mean_clock_arrival $clock] $early $late [get_full_name $pin]]
  }
  return $::latency($clock)
}

# FLATTENING
# Each file runs again in a bare interpreter whose SDC commands only print
# themselves, with variables, loops and arithmetic already worked out.
# Object searches stay as searches, and the budget helper's words become a
# virtual clock for the neighbours' port registers.
set flat [interp create]
set output {}

proc emit {line} {
  if {$line ne "" || [lindex $::output end] ne ""} {
    lappend ::output $line
  }
}

set searches {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers}
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_clock_groups set_clock_gating_check set_input_delay set_output_delay set_driving_cell set_drive set_input_transition
  set_load set_fanout_load set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_case_analysis
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_sense set_ideal_network
  set_data_check set_max_time_borrow set_units set_operating_conditions set_wire_load_model group_path
}

set found {}
proc search {command args} {
  set index [llength $::found]
  set words $command
  foreach word $args {
    set text [join $word]
    if {[string match -* $text] || [regexp {^[-\w.*/:]+$} $text]} {
      lappend words $text
    } else {
      lappend words "{$text}"
    }
  }
  lappend ::found "\[[join $words]\]"
  return "\x01$index"
}

proc word {value} {
  if {[string first \x01 $value] >= 0} {
    set parts [lmap token $value { lindex $::found [string range $token 1 end] }]
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[concat [join $parts]\]"}]
  }
  if {[regexp {^[-\w.:/]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc option {words name} {
  set index [lsearch -exact $words $name]
  if {$index < 0} {
    error "hand-off: $name missing in $words"
  }
  return [lindex $words $index+1]
}

# Clock periods and uncertainties as the files set them, for the virtual
# clocks and for get_property.
set defined {}
set uncertainties {}
proc record {command args} {
  set line [join [concat $command [lmap value $args { word $value }]]]
  emit $line
  if {$command eq "create_clock"} {
    set name [option $args -name]
    dict set ::defined $name $args
    if {[string first \x01 [lindex $args end]] >= 0} {
      emit "set_propagated_clock \[get_clocks $name\]"
    }
  }
  if {$command eq "set_clock_uncertainty"} {
    lappend ::uncertainties [lrange $args 0 end-1] [lindex $args end]
  }
}

proc clock_names {token} {
  set text [lindex $::found [string range $token 1 end]]
  if {![regexp {^\[get_clocks \{?([^\}\]]*)\}?\]$} $text -> names]} {
    error "hand-off: cannot read the clocks of $text"
  }
  return $names
}

proc property {object name} {
  if {$name ne "period"} {
    error "hand-off: get_property $name is not flattened"
  }
  set clock [clock_names $object]
  if {![dict exists $::defined $clock]} {
    error "hand-off: no clock $clock defined before its period is read"
  }
  return [option [dict get $::defined $clock] -period]
}

# The neighbours' port registers run on a copy of the clock, with the
# latency that the block's own port registers see at this corner.
proc virtual_clock {clock} {
  set name ${clock}_io
  if {![dict exists $::defined $name]} {
    if {![dict exists $::defined $clock]} {
      error "hand-off: port budgets refer to $clock before it is defined"
    }
    lassign [measure $clock] mean early late pin
    set words [dict get $::defined $clock]
    if {[string first \x01 [lindex $words end]] >= 0} {
      set words [lrange $words 0 end-1]
    }
    lset words [lsearch -exact $words -name]+1 $name
    emit [format "# The neighbours' port registers on %s, %.1f ps behind its port at the %s corner, with the" $clock $mean $::corner]
    emit "# early and late arrival of the block's reference register $pin."
    emit "create_clock [join [lmap value $words { word $value }]]"
    emit [format "set_clock_latency -source -early %.1f \[get_clocks %s\]" $early $name]
    emit [format "set_clock_latency -source -late %.1f \[get_clocks %s\]" $late $name]
    foreach {options token} $::uncertainties {
      foreach pattern [clock_names $token] {
        if {[string match $pattern $clock]} {
          emit "set_clock_uncertainty [join $options] \[get_clocks $name\]"
          break
        }
      }
    }
    dict set ::defined $name [dict get $::defined $clock]
  }
  return [list -clock $name]
}

foreach command $searches {
  $flat alias $command search $command
}
foreach command $commands {
  $flat alias $command record $command
}
$flat alias get_property property
$flat alias at_mean_arrival virtual_clock
$flat alias mean_clock_arrival mean_arrival
$flat eval {rename source original_source}
$flat alias source skip_helper
proc mean_arrival {clock} {
  return [lindex [measure $clock] 0]
}

proc skip_helper {path} {
  if {![string match */signoff/sdc.tcl $path]} {
    error "hand-off: $path would be sourced, and the hand-off must stand alone"
  }
}

emit "set_units -time ps -capacitance fF"
emit ""

# Comments and blank lines pass through as they stand. A comment goes out
# with the first command of its paragraph that prints something, and a
# paragraph that prints nothing, such as variables or a helper procedure,
# leaves its comments out.
foreach file $sources {
  set chunk ""
  set comments {}
  foreach line [split [read [open $file]] \n] {
    if {$chunk eq ""} {
      if {[string trim $line] eq ""} {
        set comments {}
        emit ""
        continue
      }
      if {[string match #* [string trim $line]]} {
        lappend comments [string trim $line]
        continue
      }
    }
    append chunk $line \n
    if {[info complete $chunk]} {
      set start [llength $output]
      $flat eval $chunk
      if {[llength $output] > $start && [llength $comments]} {
        set output [linsert $output $start {*}$comments]
        set comments {}
      }
      set chunk ""
    }
  }
  emit ""
}

# OUTPUT
set file [open $::env(HANDOFF_OUT) w]
puts $file [join $output \n]
close $file

set file [open $::env(HANDOFF_LATENCY) w]
foreach clock [lsort [array names latency]] {
  lassign $latency($clock) mean early late pin
  puts $file [format "%s %s %s %.1f %.1f %.1f %s" $mode $corner $clock $mean $early $late $pin]
}
close $file
