source [file join [file dirname [info script]] strip.tcl]
strip_geometry

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc strip_fence {name box members} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %s holds %d cells in %.2f %.2f %.2f %.2f" $name [llength $members] $x0 $y0 $x1 $y1]
}

proc strip_is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# LINK REGISTERS
# A link register is the flop between one lane's nbr output and a
# neighbour's left or right input. It is found by its nets, whatever the
# RTL calls it, and goes between the two lanes that it joins.
set lane_index {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "hawfinch_lane"} {
    dict set lane_index [$inst getName] [llength [dict keys $lane_index]]
  }
}
# Lane pins that a net reaches, through buffers and inverters.
proc strip_lane_sinks {net lane_index depth} {
  set found {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[dict exists $lane_index [$inst getName]]} {
      lappend found [dict get $lane_index [$inst getName]]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend found {*}[strip_lane_sinks [$out getNet] $lane_index [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set links {}
set assigned {}
foreach lane [dict keys $lane_index] {
  set source [dict get $lane_index $lane]
  foreach iterm [[$block findInst $lane] getITerms] {
    if {![string match nbr_* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![strip_is_register $flop] || [dict exists $assigned [$flop getName]]} {
        continue
      }
      foreach out [$flop getITerms] {
        if {![$out isOutputSignal] || [$out getNet] == "NULL"} {
          continue
        }
        foreach target [lsort -unique [strip_lane_sinks [$out getNet] $lane_index 3]] {
          if {$target != $source && ![dict exists $assigned [$flop getName]]} {
            dict set assigned [$flop getName] 1
            dict lappend links [join [lsort -integer [list $source $target]] _] $flop
          }
        }
      }
    }
  }
}

# Links 0-1 and 2-3 go in the south channel under the gap between their
# lanes. Links 1-2 and 0-3 go to the centre of the strip, which halves the
# longest wire of the ring.
set half 8.0
set gap01 [expr {($::strip(lane0) + $::strip(lane_width) + $::strip(lane1)) / 2.0}]
set gap23 [expr {($::strip(lane2) + $::strip(lane_width) + $::strip(lane3)) / 2.0}]
# The fences keep to the rows that the keep-outs left.
set channel_top 0
set sample_west_start $::strip(die_width)
lassign [strip_master_size fakeregfile_128x64] capture_width
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set x0 [expr {double([$box xMin]) / $dbu}]
  if {$y1 <= $::strip(lane_y) && $y1 > $channel_top} {
    set channel_top $y1
  }
  if {$x0 >= $::strip(capture_west) + $capture_width && $x0 < $sample_west_start} {
    set sample_west_start $x0
  }
}
foreach {pair centre width} [list 0_1 $gap01 $half 2_3 $gap23 $half centre $::strip(centre) [expr {2 * $half}]] {
  if {$pair == "centre"} {
    set members [concat [expr {[dict exists $links 1_2] ? [dict get $links 1_2] : {}}] \
      [expr {[dict exists $links 0_3] ? [dict get $links 0_3] : {}}]]
  } elseif {[dict exists $links $pair]} {
    set members [dict get $links $pair]
  } else {
    set members {}
  }
  set members [lsort -unique $members]
  if {[llength $members] == 0} {
    error "place: no link registers found for lanes $pair"
  }
  strip_fence link_$pair [list [expr {$centre - $width}] 0.27 [expr {$centre + $width}] $channel_top] $members
}

# PATH-0 TAP
# The registered configuration word feeds the decoder, whose argument
# registers it drew into the north channel above lane 1 while its valid bit
# stayed in the middle block. The enable net then crossed lane 1 twice and
# missed the lane clock by 115 ps. The tap sits at the north-west corner of
# the middle block, so the decoder follows it there, and only the input
# wires from the cfr0 pins cross the channel.
set tap {}
foreach inst [$block getInsts] {
  if {[regexp {^config_(word|valid)} [$inst getName]]} {
    lappend tap $inst
  }
}
set x0 [expr {$sample_west_start + 3.0}]
set y1 [expr {$::strip(die_height) - 0.27}]
strip_fence path0_tap [list $x0 [expr {$y1 - 9.0}] [expr {$x0 + 7.0}] $y1] $tap

# STATUS
# The status queue, skid buffer and rate_ack flops sit at the west side of
# the middle block on the clk_adp tree, below the tap, with only buffers out
# to the pins.
set status {}
foreach inst [$block getInsts] {
  if {[regexp {^u_status[.]} [$inst getName]]} {
    lappend status $inst
  }
}
set y1 [expr {$y1 - 9.0}]
strip_fence status [list $x0 [expr {$y1 - 30.0}] [expr {$x0 + 7.0}] $y1] $status
