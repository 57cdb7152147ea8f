set level $::env(FLOORPLAN_LEVEL)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

source [file join [file dirname [info script]] gaps.tcl]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc config_value {name} {
  set text [read [open $::env(FLOORPLAN_CONFIG)]]
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "floorplan check: $name is not set in $::env(FLOORPLAN_CONFIG)"
  }
  return $value
}

# TARGETS
# Utilization and channel width are the specification's targets. A lane has
# 4 chains. The top has 3 on the lane clock and 4 on clk_adp, and none may be
# longer than 1.1 times the lanes' longest, so a pattern's shift is set by the
# lanes.
set targets(lane) {utilization 58.0 chains 4 layer M6}
set targets(top) {channel 12.0 chains 7 layer M7 balance 1.1}
array set target $targets($level)
array set tree_chains {u_lane_clock_select.u_select 3 u_adp_clock_select.u_select 4}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Macros and partitions; taps, endcaps and fill are left out of cell counts.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    lappend macros $inst
  } elseif {![string match *TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    lappend cells $inst
  }
}

# ROUTING LAYERS
set layer_limit [[ord::get_db_tech] findLayer $target(layer)]
set config_layer [config_value MAX_ROUTING_LAYER]
result layers [expr {$config_layer == $target(layer)}] "MAX_ROUTING_LAYER $config_layer, target $target(layer)"
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$layer_limit getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == 0 || $op == 1} {
      if {[[$decoder getLayer] getRoutingLevel] > [$layer_limit getRoutingLevel]} {
        lappend high [$net getName]
        break
      }
    }
  }
}
result pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $target(layer) [lrange $high 0 4]"

# PIN SIDES
# Each rule names the edge, and where the interface asks for it, the span
# of that edge (x0 to x1 in um) that the pin must lie in.
proc pin_rules {level} {
  set rules {}
  if {$level == "lane"} {
    set width $::die_width
    set centre [expr {$width / 2.0}]
    lappend rules {in_*} north 0 $width
    lappend rules {left_*} west 0 $::die_height
    lappend rules {right_*} east 0 $::die_height
    lappend rules {*} south [expr {$centre - 20.0}] [expr {$centre + 20.0}]
  } else {
    set lanes [lsort -dictionary [lmap inst $::macros {expr {[[$inst getMaster] getName] == "hawfinch_lane" ? [$inst getName] : [continue]}}]]
    foreach lane $lanes index {0 1 2 3} {
      set box [[$::block findInst $lane] getBBox]
      lappend rules "cfr${index}_*" north [um [$box xMin]] [um [$box xMax]]
      lappend rules "dac${index}_*" south [um [$box xMin]] [um [$box xMax]]
      lappend rules "scan_in\\\[[expr {4 * $index}]\\\] scan_in\\\[[expr {4 * $index + 1}]\\\] scan_in\\\[[expr {4 * $index + 2}]\\\] scan_in\\\[[expr {4 * $index + 3}]\\\]" south [um [$box xMin]] [um [$box xMax]]
      lappend rules "scan_out\\\[[expr {4 * $index}]\\\] scan_out\\\[[expr {4 * $index + 1}]\\\] scan_out\\\[[expr {4 * $index + 2}]\\\] scan_out\\\[[expr {4 * $index + 3}]\\\]" south [um [$box xMin]] [um [$box xMax]]
    }
    set west [um [[[$::block findInst [lindex $lanes 1]] getBBox] xMax]]
    set east [um [[[$::block findInst [lindex $lanes 2]] getBBox] xMin]]
    lappend rules {obs_*} east 0 $::die_height
    lappend rules {sts_* rate_ack} west 0 $::die_height
    lappend rules {clk_* scan_clk rst_n adp_rst_n rate_sel mute} south $west $east
    lappend rules {*} south 0 $::die_width
  }
  return $rules
}

proc pin_edge {box} {
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set rules [pin_rules $level]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name:unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [pin_edge $box]
  foreach {patterns side from to} $rules {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set along [expr {$side in {north south} ? $x : $y}]
    if {$edge != $side || $along < $from - 0.01 || $along > $to + 0.01} {
      lappend misplaced "$name:$edge"
    }
    break
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 5]"

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement figure.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER" || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[info exists target(utilization)]} {
  # The 58% is the routed lane's target. The tree, repair and hold cells add
  # a point or two after placement, so a placed lane more than 4 points
  # either side of it cannot end on target.
  set low [expr {$target(utilization) - 4.0}]
  set high [expr {$target(utilization) + 4.0}]
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "placed %.1f%% of the core, %.1f%% to %.1f%% for a routed target of %.1f%%" $utilization $low $high $target(utilization)]
} else {
  puts [format "info  %-22s %.1f%% of the core" utilization $utilization]
}

# MACROS AND KEEP-OUTS
if {$level == "top"} {
  set wrong {}
  foreach inst $macros {
    set orient [$inst getOrient]
    set allowed [expr {[[$inst getMaster] getName] == "hawfinch_lane" ? {R0} : {R0 MY}}]
    if {[lsearch -exact $allowed $orient] < 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName]:$orient:[$inst getPlacementStatus]"
    }
  }
  result orientation [expr {[llength $wrong] == 0}] "[llength $macros] macros and lanes, [llength $wrong] rotated, mirrored or not fixed [lrange $wrong 0 3]"

  # A macro's pin edge (west in R0, east in MY) must face rows, and no cell
  # may stand inside its keep-out.
  set halo_x [config_value MACRO_ROWS_HALO_X]
  set halo_y [config_value MACRO_ROWS_HALO_Y]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set blind {}
  set intruders {}
  set soft {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    if {[[$inst getMaster] getName] != "hawfinch_lane"} {
      if {[$inst getOrient] == "R0"} {
        set face [list [expr {$x0 - $halo_x - 4.0}] $y0 [expr {$x0 - $halo_x}] $y1]
      } else {
        set face [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + 4.0}] $y1]
      }
      if {[row_area $rows {*}$face] < 0.8 * 4.0 * ($y1 - $y0)} {
        lappend blind [$inst getName]
      }
      set covered 0
      foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$blockage isSoft] && [um [$bbox xMax]] > [lindex $face 0] && [um [$bbox xMin]] < [lindex $face 2] \
            && [um [$bbox yMin]] <= $y0 + 0.01 && [um [$bbox yMax]] >= $y1 - 0.01} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend soft [$inst getName]
      }
    }
    foreach cell $cells {
      set cbox [$cell getBBox]
      if {[um [$cbox xMax]] > $x0 - $halo_x + 0.01 && [um [$cbox xMin]] < $x1 + $halo_x - 0.01 \
          && [um [$cbox yMax]] > $y0 - $halo_y + 0.01 && [um [$cbox yMin]] < $y1 + $halo_y - 0.01} {
        lappend intruders "[$cell getName]@[$inst getName]"
      }
    }
  }
  result pins_face_logic [expr {[llength $blind] == 0}] "[llength $blind] memories whose pin edge faces no cell rows [lrange $blind 0 3]"
  result hold_room [expr {[llength $soft] == 0}] "[llength $soft] memories without a soft blockage in front of their pins [lrange $soft 0 3]"
  result keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a keep-out of $halo_x x $halo_y um [lrange $intruders 0 3]"

  # CHANNELS
  # From each side of every macro and lane, the gap to the next macro or
  # the die edge. A gap of the limit or more must hold rows of its own.
  set boxes [lmap inst $macros {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] getName] == "hawfinch_lane" ? "lane" : "memory"}]
    list [$inst getName] $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]
  set wide {}
  foreach band [channel_bands $boxes 0 0 $die_width $die_height] {
    lassign $band gap place exempt
    if {!$exempt && $gap >= $target(channel)} {
      lappend wide [format "%s:%.2f" [string map {" " :} $place] $gap]
    }
  }
  result channels [expr {[llength $wide] == 0}] "[llength $wide] bands of $target(channel) um or more outside the middle block's logic regions [lrange $wide 0 3]"
}

# SUPPLIES AND MACRO LEGALITY
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} ok] && $ok == 1}]
  result supply_$net $connected "every shape and supply pin of $net joined to the grid"
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName]:outside"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {min([$box xMax], [$obox xMax]) > max([$box xMin], [$obox xMin]) && min([$box yMax], [$obox yMax]) > max([$box yMin], [$obox yMin])} {
      lappend illegal "[$inst getName]:[$other getName]"
    }
  }
}
result macro_legality [expr {[llength $illegal] == 0}] "[llength $macros] macros and lanes, [llength $illegal] outside the die or overlapping [lrange $illegal 0 3]"

# SCAN CHAINS
# Each chain is followed from its scan_in port, flop to flop through the SI
# pins (and through a lane where it enters one), to its scan_out port.
# A routed database holds hold buffers on some links, up to 16 deep.
# A net and the nets behind the buffers that it drives.
proc buffered_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend nets {*}[buffered_nets [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $nets
}

proc follow_chain {start} {
  set net [[$::block findBTerm $start] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set nets [buffered_nets $net 16]
    foreach candidate $nets {
      foreach bterm [$candidate getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list [$bterm getName] $flops]
        }
      }
    }
    set next ""
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$next == "" && $pin == "SI"} {
          lappend flops $inst
          set next [[$inst findITerm QN] getNet]
        }
        if {$next == "" && [[$inst getMaster] getName] == "hawfinch_lane" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
          set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
        }
      }
    }
    if {$next == "" || $next == "NULL"} {
      return [list "" $flops]
    }
    set net $next
  }
  return [list "" $flops]
}

# The cell or port at the root of a clock net, through the tree's buffers
# and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# At the top, the flops of the clock mux and reset synchronizers that run on
# clk_a or clk_b are not scanned, because scan_clk never reaches them.
set scan_flops 0
set flops 0
set unscanned 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    if {$level == "top" && [clock_root [[$inst findITerm CLK] getNet]] in {clk_a clk_b}} {
      incr unscanned
    } else {
      incr flops
    }
  }
}
set chains 0
set on_chains 0
set broken {}
set mixed {}
set first_stage_ends {}
set lengths {}
set by_tree {}

# The lanes' chains take scan_in[15:0] at the top, and every higher bit is
# one of the top's own.
set own_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] && ($level == "lane" || $bit >= 16)} {
    lappend own_chains $bit
  }
}
set own_chains [lsort -integer $own_chains]
foreach bit $own_chains {
  if {[$block findBTerm "scan_in\[$bit\]"] == "NULL"} {
    lappend broken "scan_in\[$bit\]:missing"
    continue
  }
  lassign [follow_chain "scan_in\[$bit\]"] end members
  set length [llength $members]
  lappend lengths $length
  if {$end == "scan_out\[$bit\]" && $length > 0} {
    incr chains
    incr on_chains $length
  } else {
    lappend broken "scan_in\[$bit\]:$length:$end"
  }
  if {$length > 0 && [regexp {_sync\.stage\\?\[0\\?\]} [[lindex $members end] getName]]} {
    lappend first_stage_ends "scan_out\[$bit\]:[[lindex $members end] getName]"
  }
  # Every flop of a top chain hangs on the same test clock select.
  if {$level == "top" && $length > 0} {
    set roots [lsort -unique [lmap flop $members { clock_root [[$flop findITerm CLK] getNet] }]]
    if {[llength $roots] == 1} {
      dict incr by_tree [lindex $roots 0]
    } else {
      lappend mixed "scan_in\[$bit\]:[join $roots ,]"
    }
  }
}
puts "info  scan_lengths           [join [lmap bit $own_chains length $lengths {expr {"$bit:$length"}}] { }]"
result scan_chains [expr {$chains == $target(chains)}] "$chains of $target(chains) chains stitched [lrange $broken 0 3]"
result scan_flops [expr {$flops > 0 && $on_chains == $flops}] "$on_chains of $flops flops on the chains, $scan_flops scan flops, $unscanned on clk_a or clk_b left out"
result scan_ends [expr {[llength $first_stage_ends] == 0}] "[llength $first_stage_ends] chains end on a synchronizer's first stage [lrange $first_stage_ends 0 3]"
if {$level == "top"} {
  result scan_clocks [expr {[llength $mixed] == 0}] "[llength $mixed] chains leave their clock tree [lrange $mixed 0 3]"
  set off_plan {}
  foreach select [lsort -unique [concat [array names tree_chains] [dict keys $by_tree]]] {
    set found [expr {[dict exists $by_tree $select] ? [dict get $by_tree $select] : 0}]
    set wanted [expr {[info exists tree_chains($select)] ? $tree_chains($select) : 0}]
    if {$found != $wanted} {
      lappend off_plan "$select:$found:$wanted"
    }
  }
  result chains_per_tree [expr {[llength $off_plan] == 0}] "[join [lmap {select count} $by_tree {expr {"$count on $select"}}] {, }] [lrange $off_plan 0 3]"

  # The lanes' chains are measured on the lane's own placed netlist, which
  # the caller passes as the longest chain's length.
  set lane_longest 0
  if {[info exists ::env(FLOORPLAN_LANE_LONGEST)] && [string is integer -strict $::env(FLOORPLAN_LANE_LONGEST)]} {
    set lane_longest $::env(FLOORPLAN_LANE_LONGEST)
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set limit [expr {int(floor($target(balance) * $lane_longest))}]
  if {$lane_longest > 0} {
    result scan_balance [expr {$longest > 0 && $longest <= $limit}] "longest top chain $longest flops, lanes' longest $lane_longest, limit $limit"
  } else {
    result scan_balance 0 "no length for the lanes' longest chain (FLOORPLAN_LANE_LONGEST)"
  }
  set through {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [follow_chain "scan_in\[$bit\]"] end members
    if {$end != "scan_out\[$bit\]"} {
      lappend through "scan_in\[$bit\]:$end"
    }
  }
  result lane_chains [expr {[llength $through] == 0}] "[expr {16 - [llength $through]}] of 16 lane chains reach their port [lrange $through 0 3]"
}

puts "FLOORPLAN CHECK [expr {$failures ? "FAIL" : "PASS"}] ($level, $failures failed)"
exit [expr {$failures ? 1 : 0}]
