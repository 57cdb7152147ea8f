set check $::env(FLAT_CHECK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set verdict(slack) "FLAT TIMING"
set verdict(lane_clock) "LANE CLOCK"
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-6s %-2s %-11s %s" [expr {$ok ? "pass" : "FAIL"}] $::mode $::corner $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "$::verdict($::check) [expr {$::failures ? "FAIL" : "PASS"}] $::mode $::corner"
  exit [expr {$::failures ? 1 : 0}]
}

proc stop {item message} {
  result $item 0 $message
  finish
}

proc ps {value} {
  return [format %.1f $value]
}

# DESIGN
# The lane is linked from its own netlist as a module, so its four
# instances are timed cell by cell and not through its timing view.
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file readable $path]} {
    stop inputs "cannot read $path"
  }
}
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design hawfinch
} message]} {
  stop design $message
}

# Every lane must hold cells, so that an empty module of the same name
# fails.
set lanes {}
set sizes {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq "hawfinch_lane" && [get_property $cell is_hierarchical]} {
    lappend lanes [get_full_name $cell]
    lappend sizes [llength [get_cells -quiet [get_full_name $cell]/*]]
  }
}
result lanes [expr {[llength $lanes] == 4 && 0 ni $sizes}] \
  "[llength $lanes] lane instances linked as modules ([join $lanes]), with [join $sizes] cells"

# Taps and fill have no Liberty view. Any other cell without one would
# drop out of timing silently.
set leaves 0
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  set name [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] ne "" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {$name ni $unknown} {
    lappend unknown $name
  }
}
result cells [expr {![llength $unknown]}] \
  "$leaves leaf cells, without a Liberty view: [expr {[llength $unknown] ? [join $unknown] : "none"}]"

# PARASITICS
# One SPEF for the top and the lane's own once for every instance. A file
# that names a pin or node which the netlist lacks only warns, and leaves
# that net partly estimated, so every warning fails here.
set mismatches {}
if {[catch {
  with_output_to_variable text { read_spef $::env(FLAT_TOP_SPEF) }
  foreach lane $lanes {
    with_output_to_variable inner { read_spef -path $lane $::env(FLAT_LANE_SPEF) }
    append text $inner
  }
} message]} {
  stop parasitics $message
}
foreach line [split $text \n] {
  if {[string match {*WARNING*} $line]} {
    lappend mismatches [string trim $line]
  }
}
result spef [expr {![llength $mismatches]}] "[llength $mismatches] warnings while reading [lindex $mismatches 0]"

# A driver that the files miss counts only where its net has a load. Tie
# cells are left out, since their nets are constant and not every
# extraction writes them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq "" || ![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend missing $name
      break
    }
  }
}
result parasitics [expr {![llength $missing]}] \
  "[llength $missing] loaded nets without parasitics [lrange $missing 0 4]"

# PUBLISHED LATENCY
# The integration notes give each clock's reference latency in a table
# whose header names the corners, one row a clock.
proc published {clock} {
  set path $::env(FLAT_PUBLISHED)
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set header {}
  set rows {}
  set row {}
  foreach line [split [read [open $path]] \n] {
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      lappend rows $row
      set row [list [string trim $cell]]
    } elseif {[llength $row] && [regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    } elseif {[llength $row] && [regexp {^\s+(\S.*)$} $line -> more]} {
      lset row end "[lindex $row end] $more"
    } elseif {[regexp {^\S} $line]} {
      lappend rows $row
      set row {}
    }
    if {[string match ".. list-table::*" $line]} {
      lappend rows table
    }
  }
  lappend rows $row
  foreach row $rows {
    if {$row eq "table"} {
      set header {}
    } elseif {[string match "Clock*" [lindex $row 0]] && [lsearch -glob $row "$::corner (ps)"] > 0} {
      set header $row
      continue
    }
    if {[llength $header] && [string match "``$clock``*" [lindex $row 0]]} {
      set value [lindex $row [lsearch -glob $header "$::corner (ps)"]]
      if {![string is double -strict $value]} {
        error "$clock at $::corner reads '$value' in $path"
      }
      return $value
    }
  }
  error "no $::corner latency of $clock in $path"
}

# PORT REFERENCE
# The mode's constraints call this in place of the sign-off helper. The
# lanes are linked as modules here, so the helper would put their registers
# into the mean and take the reference more than 10 ps before sign-off's in
# the functional modes, since sign-off times the lanes as views. The same
# rule is applied to the top's own registers alone, those on the clock's
# rising edge outside the lanes, with no memory and no register that drives
# a clock. The register nearest their mean is the reference, and its
# latency must be the published one.
set referenced {}
proc hawfinch_port_reference {clock} {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[lindex [split $name /] 0] in $::lanes || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list $name [expr {($early + $late) / 2.0 - $edge}]]
    }
  }
  if {![llength $arrivals]} {
    error "no top-level register has a rising arrival of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  set ranked [lmap item $arrivals { list [expr {abs([lindex $item 1] - $mean)}] {*}$item }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name latency
  set tolerance $::env(FLAT_REFERENCE_TOLERANCE)
  if {[catch {published $clock} expected]} {
    result reference 0 "$clock at $name, [ps $latency] ps: $expected"
  } else {
    set inside [expr {[lindex [split $name /] 0] in $::lanes}]
    result reference [expr {!$inside && abs($latency - $expected) <= $tolerance}] \
      [format "%s at %s, %.1f ps (mean %.1f ps over %d top registers), published %s ps, tolerance %s ps%s" \
         $clock $name $latency $mean [llength $arrivals] $expected $tolerance [expr {$inside ? ", inside a lane" : ""}]]
  }
  lappend ::referenced $clock
  return [list -clock $clock -reference_pin [get_pins $name]]
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {
  foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
  }
} message]} {
  stop constraints $message
}
set unasked [lmap clock $::env(FLAT_REFERENCE_CLOCKS) { expr {$clock in $referenced ? [continue] : $clock} }]
result references [expr {![llength $unasked]}] \
  "port budgets referred through the flat reference: [expr {[llength $referenced] ? [join $referenced] : "none"}], not: [expr {[llength $unasked] ? [join $unasked] : "none"}]"
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
result clocks [expr {![llength $ideal]}] \
  "[llength [all_clocks]] clocks, ideal: [expr {[llength $ideal] ? [join $ideal] : "none"}]"

# SLACK
# Every setup and hold check, recovery, removal and gating included, with
# the failing endpoints counted once each.
proc failing {side} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $end slack] < 0} {
      dict set ends [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict size $ends]
}

proc worst_paths {side title report} {
  puts $report "$title"
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 3 -endpoint_path_count 1]
  foreach end [lrange $ends 0 2] {
    set pin [get_property $end endpoint]
    with_output_to_variable text { report_checks -path_delay $side -to $pin -format full_clock_expanded -digits 1 }
    puts $report $text
  }
}

# PORT PATHS
# Worst setup and hold slack from each input group and to each output group,
# for the run records. The slack check above judges them with the rest.
proc port_slack {report} {
  puts $report [format "%-10s %10s %10s" ports setup hold]
  foreach {name direction patterns} {
    cfr in {cfr*} obs in {obs_*} sts_ready in {sts_ready} scan_in in {scan_in*}
    dac out {dac*} sts out {sts_data* sts_valid} rate_ack out {rate_ack} scan_out out {scan_out*}
  } {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      continue
    }
    set line [format "%-10s" $name]
    foreach side {max min} {
      set ends [expr {$direction eq "in" ? "-from" : "-to"}]
      set worst ""
      foreach path [find_timing_paths -path_delay $side $ends $ports -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      append line [format " %10s" [expr {$worst eq "" ? "-" : [ps $worst]}]]
    }
    puts $report $line
  }
}

if {$check eq "slack"} {
  set file [open $::env(FLAT_REPORT) w]
  puts $file "Flat timing of hawfinch, mode $mode, corner $corner\n"
  foreach {side item} {max setup min hold} {
    set worst [worst_slack -$side]
    set count [failing $side]
    result $item [expr {$worst >= 0 && !$count}] "worst [ps $worst] ps, $count failing endpoints"
    puts $file "$item: worst slack [ps $worst] ps, total negative [ps [total_negative_slack -$side]] ps, $count failing endpoints"
  }
  puts $file ""
  port_slack $file
  puts $file ""
  worst_paths max "Worst setup paths" $file
  worst_paths min "Worst hold paths" $file
  close $file
  finish
}

# LANE CLOCK SINKS
# The walk starts at the lane clock select and crosses the cells of the
# tree and any clock gate. It ends at register clock pins and at memory
# pins, among them the capture memories' write clocks, which are not
# register clocks in their Liberty view. The timer's walk stops at a
# module's port, so each lane's clock net is walked again from inside.
set wanted $::env(FLAT_CLOCK)
set root $::env(FLAT_CLOCK_ROOT)
if {![llength [get_pins -quiet $root]]} {
  stop sinks "no pin $root"
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
# The tree builder copies the select gate to split the tree and names each
# copy clone_N_ and the gate's name with underscores. A copy may have another
# threshold flavour and another leaf of the source clock on its input.
set root_cell [get_cells -of_objects [get_pins $root]]
set root_name [get_full_name $root_cell]
regsub {_ASAP7_.*} [get_property $root_cell ref_name] {} footprint
set copy_pattern "clone_*_[string map {. _ / _} $root_name]"
set starts {}
set copies -1
foreach cell [concat [list $root_cell] [get_cells -quiet $copy_pattern]] {
  incr copies
  regsub {_ASAP7_.*} [get_property $cell ref_name] {} kind
  if {$kind ne $footprint} {
    stop sinks "[get_full_name $cell] is a [get_property $cell ref_name], not a copy of $root_name"
  }
  lappend starts {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set sinks {}
set walked {}
while {[llength $starts]} {
  set from [lindex $starts 0]
  set starts [lrange $starts 1 end]
  set nets {}
  foreach pin [get_fanout -from $from -trace_arcs all] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[dict exists $registers $name] ||
        ([get_property $pin direction] eq "input" && ([get_property $cell is_macro] || [get_property $cell is_memory]))} {
      dict set sinks $name 1
    } elseif {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  dict for {name net} $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set port [get_full_name $pin]
      if {[get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" && $port ni $walked} {
        lappend walked $port
        lappend starts [get_nets $port]
      }
    }
  }
}

# ARRIVALS
# A sink's arrival is the midpoint of its early and late arrival from the
# rising edge of the mode's clock port, which with the constraints'
# symmetric derates is the arrival without them.
set groups [concat $lanes top memories]
foreach group $groups {
  dict set arrivals $group {}
}
set unclocked {}
foreach name [dict keys $sinks] {
  set pin [get_pins $name]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($wanted \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    lappend unclocked $name
    continue
  }
  set cell [get_cells -of_objects $pin]
  set group [lindex [split $name /] 0]
  if {$group ni $lanes} {
    set group [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "memories" : "top"}]
  }
  dict lappend arrivals $group [expr {($early + $late) / 2.0}]
}
result sinks [expr {[dict size $sinks] && ![llength $unclocked]}] \
  "[dict size $sinks] clock pins behind $root and $copies copies, [llength $unclocked] without a rising arrival of $wanted [lrange $unclocked 0 4]"

# INSERTION AND SKEW
# Every group must hold sinks, and the limits apply across all groups.
set all {}
foreach group $groups {
  set times [dict get $arrivals $group]
  if {![llength $times]} {
    result $group 0 "no sinks"
    continue
  }
  set all [concat $all $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  result $group 1 [format "%5d sinks, arrival min %s mean %s max %s ps" [llength $times] \
    [ps [tcl::mathfunc::min {*}$times]] [ps $mean] [ps [tcl::mathfunc::max {*}$times]]]
}
if {![llength $all]} {
  stop insertion "no arrivals"
}
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
result insertion [expr {$latest < $insertion_limit}] "[ps $latest] ps, limit $insertion_limit ps"
result skew [expr {$latest - $earliest < $skew_limit}] "[ps [expr {$latest - $earliest}]] ps, limit $skew_limit ps"

# TIMER SKEW
# The timer's skew over every pair of lane-clock sinks that a path joins,
# late against early with the constraints' derates, less common-path
# pessimism and without the clock uncertainty. The registers that the source
# clock reaches ahead of the select (the mux's enables, the mux reset and
# their synchronizers) are disabled in this session, because the timer would
# otherwise pair them with the lane clock at the source's own latency.
foreach pin [all_registers -clock $wanted -edge_triggered -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    set_disable_timing [get_cells -of_objects $pin]
  }
}
foreach side {setup hold} {
  with_output_to_variable text { report_clock_skew -$side -clock $wanted -digits 1 }
  if {![regexp {([-0-9.]+) source latency (\S+)} $text -> source from] ||
      ![regexp {([-0-9.]+) target latency (\S+)} $text -> target to] ||
      ![regexp {([-0-9.]+) CRPR} $text -> crpr]} {
    result timer_$side 0 "no clock skew reported for $wanted"
    continue
  }
  set skew [expr {$source + $target + $crpr}]
  set strays {}
  foreach pin [list $from $to] {
    if {![dict exists $sinks $pin]} {
      lappend strays $pin
    }
  }
  result timer_$side [expr {abs($skew) < $skew_limit && ![llength $strays]}] \
    "[ps $skew] ps from $from to $to, CRPR [ps $crpr] ps, outside the sinks: [expr {[llength $strays] ? [join $strays] : "none"}], limit $skew_limit ps"
}
finish
