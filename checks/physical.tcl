set check $::env(PHYSICAL_CHECK)
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# SLVT SHARE
# Instances are counted by their cell's flavour suffix, statement by
# statement, in a flat netlist. Fill, decap and tap cells are left out,
# because they hold no logic and the fill step picks every flavour.
set flavours {SL L R}
set physical_only {TAPCELL* FILLER* DECAP*}

proc count_cells {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text

  set keywords {module input output inout wire reg assign supply0 supply1 tri parameter localparam defparam}
  foreach flavour $::flavours {
    dict set counts $flavour 0
  }
  dict set counts physical 0
  dict set counts blocks {}
  dict set counts unknown {}
  set modules {}
  set module ""
  foreach statement [split $text ";"] {
    regsub {^\s*(endmodule\s*)*} $statement {} statement
    if {[regexp {^module\s+([^\s(#;]+)} $statement -> name]} {
      set module $name
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell]} {
      continue
    }
    if {$cell in $keywords} {
      continue
    }
    if {$module ni $modules} {
      lappend modules $module
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      set physical 0
      foreach pattern $::physical_only {
        if {[string match $pattern $cell]} {
          set physical 1
        }
      }
      dict incr counts [expr {$physical ? "physical" : $flavour}]
    } elseif {$cell in $::env(PHYSICAL_BLOCKS)} {
      dict lappend counts blocks $cell
    } else {
      dict lappend counts unknown $cell
    }
  }
  dict set counts modules $modules
  return $counts
}

proc cell_total {counts} {
  set total 0
  foreach flavour $::flavours {
    incr total [dict get $counts $flavour]
  }
  return $total
}

# The share at one level, with the other flavours for the record.
proc judge_share {item counts} {
  set total [cell_total $counts]
  set share [percent [dict get $counts SL] $total]
  set text [format "%.1f%% SLVT of %d cells (LVT %.1f%%, RVT %.1f%%), target %.1f%% at most" \
    $share $total [percent [dict get $counts L] $total] [percent [dict get $counts R] $total] $::env(SLVT_LIMIT)]
  result $item [expr {$total > 0 && $share <= $::env(SLVT_LIMIT)}] $text
}

if {$check == "slvt"} {
  foreach level {lane top} variable {SLVT_LANE_NETLIST SLVT_TOP_NETLIST} {
    set path $::env($variable)
    if {[catch {count_cells $path} counts($level)]} {
      result netlist_$level 0 "cannot read $path: $counts($level)"
      set counts($level) {}
      continue
    }
    set unknown [lsort -unique [dict get $counts($level) unknown]]
    set modules [dict get $counts($level) modules]
    set ok [expr {[llength $unknown] == 0 && [llength $modules] == 1}]
    set text "[file tail $path]: [expr {[llength $modules] == 1 ? "flat" : "[llength $modules] modules with cells"}], [dict get $counts($level) physical] fill, decap and tap cells left out, [llength $unknown] unknown cells"
    if {[llength $unknown]} {
      append text " ([join [lrange $unknown 0 3] {, }])"
    }
    result netlist_$level $ok $text
    judge_share slvt_$level $counts($level)
  }

  # Overall, every lane instance of the top counts with the lane's cells.
  if {[dict size $counts(lane)] && [dict size $counts(top)]} {
    set lanes [llength [lsearch -all -exact [dict get $counts(top) blocks] hawfinch_lane]]
    result lane_instances [expr {$lanes == $::env(SLVT_LANES)}] "$lanes hawfinch_lane instances in the top, $::env(SLVT_LANES) expected"
    foreach flavour $flavours {
      dict set overall $flavour [expr {[dict get $counts(top) $flavour] + $lanes * [dict get $counts(lane) $flavour]}]
    }
    judge_share slvt_overall $overall
  } else {
    result slvt_overall 0 "not counted, since a netlist could not be read"
  }
  puts "SLVT CHECK [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
  exit [expr {$failures ? 1 : 0}]
}

# LANE UTILIZATION
# Cells and taps over the core, as the floorplan check and sign-off count
# them. Fill and decap cells (class CORE SPACER) are left out, since the
# flow adds them after routing to fill what is left. The 58% is a target
# for the routed lane, so a lane below it fails as a core that is too large.
# The placed figure is printed beside it.
proc cell_area {db_file} {
  if {[catch {read_db $db_file} message]} {
    return [list 0 $message]
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cells 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_SPACER"} {
      continue
    }
    if {[$master getType] == "CORE_WELLTAP"} {
      incr taps
    } else {
      incr cells
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list 1 $core_area $used $cells $taps]
}

# The placed figure comes from a run of its own, since one session holds
# one database.
if {$check == "placed_utilization"} {
  set placed [cell_area $::env(UTILIZATION_DB)]
  if {![lindex $placed 0]} {
    puts "placed utilization: cannot read $::env(UTILIZATION_DB): [lindex $placed 1]"
    exit 1
  }
  lassign $placed - core_area used
  puts [format "PLACED UTILIZATION %.1f %.0f" [percent $used $core_area] $used]
  exit 0
}

if {$check == "utilization"} {
  set placed_text "placed figure missing"
  if {[catch {open $::env(UTILIZATION_PLACED_LOG)} channel]} {
    result placed_utilization 0 "cannot read $::env(UTILIZATION_PLACED_LOG)"
  } else {
    set found [regexp -line {^PLACED UTILIZATION ([0-9.]+) ([0-9]+)$} [read $channel] -> placed_pct placed_used]
    close $channel
    if {$found} {
      set placed_text [format "placed %.1f%% (%d um2)" $placed_pct $placed_used]
    } else {
      result placed_utilization 0 "no placed figure in $::env(UTILIZATION_PLACED_LOG)"
    }
  }
  set routed [cell_area $::env(UTILIZATION_DB)]
  if {![lindex $routed 0]} {
    result utilization 0 "cannot read $::env(UTILIZATION_DB): [lindex $routed 1]"
  } else {
    lassign $routed - core_area used cells taps
    set utilization [percent $used $core_area]
    set text [format "routed %.1f%% of the %.0f um2 core (%.0f um2 in %d cells and %d taps), target %.1f%% at least; %s" \
      $utilization $core_area $used $cells $taps $::env(UTILIZATION_LIMIT) $placed_text]
    result utilization [expr {$cells > 0 && $utilization >= $::env(UTILIZATION_LIMIT)}] $text
  }
  puts "UTILIZATION CHECK [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
  exit [expr {$failures ? 1 : 0}]
}

# CHANNELS
# The floorplan check's bands (gaps.tcl), on the routed top. Every band is
# listed, the exempt ones marked, so the widest measured band is printed.
proc microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

source [file join [file dirname [info script]] gaps.tcl]

if {$check == "channels"} {
  if {[catch {read_db $::env(CHANNEL_DB)} message]} {
    result channels 0 "cannot read $::env(CHANNEL_DB): $message"
  } else {
    set block [ord::get_db_block]
    lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

    # ASPECT
    set width [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    set ratio [expr {$height > 0 ? $width / $height : 0.0}]
    set off [expr {100.0 * abs($ratio - $::env(CHANNEL_ASPECT)) / $::env(CHANNEL_ASPECT)}]
    result aspect [expr {$off <= $::env(CHANNEL_ASPECT_TOLERANCE)}] \
      [format "%.3f x %.3f um, %.3f:1, %.2f%% from %.1f:1 (at most %.1f%%)" $width $height $ratio $off \
        $::env(CHANNEL_ASPECT) $::env(CHANNEL_ASPECT_TOLERANCE)]

    set boxes {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] == "BLOCK"} {
        set kind [expr {[$master getName] == "hawfinch_lane" ? "lane" : "memory"}]
        lappend boxes [list [$inst getName] $kind {*}[microns [$inst getBBox]]]
      }
    }
    result blocks [expr {[llength $boxes] == $::env(CHANNEL_BLOCKS)}] "[llength $boxes] memories and lanes, $::env(CHANNEL_BLOCKS) expected"

    set measured {}
    set exempt_count 0
    foreach band [channel_bands $boxes $die_x0 $die_y0 $die_x1 $die_y1] {
      lassign $band gap place exempt
      if {$exempt} {
        incr exempt_count
        puts [format "info  exempt %-40s %.2f um" $place $gap]
      } else {
        lappend measured [list $gap $place]
      }
    }
    set measured [lsort -real -decreasing -index 0 $measured]
    set wide {}
    foreach band $measured {
      lassign $band gap place
      puts [format "info  band   %-40s %.2f um" $place $gap]
      if {$gap >= $::env(CHANNEL_LIMIT)} {
        lappend wide [format "%s %.2f um" $place $gap]
      }
    }
    if {[llength $measured]} {
      lassign [lindex $measured 0] widest place
      set text [format "%d bands measured, widest %.2f um (%s), %d of %.1f um or more; %d middle-block logic regions exempt" \
        [llength $measured] $widest $place [llength $wide] $::env(CHANNEL_LIMIT) $exempt_count]
      set ok [expr {[llength $wide] == 0}]
    } else {
      set text "no band measured"
      set ok 0
    }
    if {[llength $wide]} {
      append text " ([join [lrange $wide 0 3] {, }])"
    }
    result channels $ok $text
  }
  puts "CHANNEL CHECK [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
  exit [expr {$failures ? 1 : 0}]
}

puts "physical check: unknown PHYSICAL_CHECK $check"
exit 1
