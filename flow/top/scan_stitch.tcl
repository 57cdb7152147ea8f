# The top has three chains on the lane clock (scan_in[18:16]) and four on clk_adp
# (scan_in[22:19]), so that no chain crosses from one clock tree to the other and none is much
# longer than a lane's. Each clock's flops are taken in a snake of vertical stripes, west to east,
# and cut into chains of equal length. The lanes stitch their own chains.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_clocks.tcl]
source [file join [file dirname [info script]] .. common scan_ports.tcl]

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The net behind the input buffer that placement put at a port.
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [scan_net [$inst findITerm Y] [$bterm getName]_buffered]
    }
  }
  return $net
}

# The RTL ties the top's own scan_out bits low. The port, or the output buffer in front of it,
# is taken off the tie and joined to the chain, and a tie cell left with no load goes.
proc scan_drive_port {bterm feed} {
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $feed
  } else {
    set tie_net $net
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [scan_port_buffer $bterm $feed ${name}_buffer ${name}_port]
  }
  # Later repair must not take the port's buffer out again.
  $buffer setDoNotTouch 1
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![$iterm isOutputSignal]} continue
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan stitch: [$bterm getName] was driven by [$tie getName], not by a tie cell"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# FLOPS BY CLOCK
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend by_clock [scan_clock_select [[$inst findITerm CLK] getNet]] $inst
}

# SNAKE ORDER
set stripe [ord::microns_to_dbu 5.4]
proc scan_snake {flops stripe} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    lappend placed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
}

# A chain that ends on a synchronizer's first stage would carry an unsynchronized level to its
# port in functional mode, so such a flop trades places with the nearest one before it that is not.
proc scan_first_stage {inst} {
  return [regexp {_sync\.stage\\?\[0\\?\]} [$inst getName]]
}
proc scan_fix_end {members} {
  set last [expr {[llength $members] - 1}]
  if {![scan_first_stage [lindex $members $last]]} { return $members }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_first_stage [lindex $members $index]]} {
      set other [lindex $members $index]
      lset members $index [lindex $members $last]
      lset members $last $other
      return $members
    }
  }
  error "scan stitch: a chain holds only synchronizer first stages"
}

# STITCH
set plan [list u_lane_clock_select.u_select {16 17 18} u_adp_clock_select.u_select {19 20 21 22}]
foreach {select ports} $plan {
  if {![dict exists $by_clock $select]} { error "scan stitch: no scan flops behind $select" }
  set flops [scan_snake [dict get $by_clock $select] $stripe]
  set length [expr {([llength $flops] + [llength $ports] - 1) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set members [scan_fix_end [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]]
    set feed [scan_input_net [$block findBTerm "scan_in\[$port\]"]]
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $feed
      set feed [scan_net [$flop findITerm QN] "[$flop getName]_scan"]
    }
    scan_drive_port [$block findBTerm "scan_out\[$port\]"] $feed
    puts "scan chain $port: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr index
  }
}
if {[dict exists $by_clock ""]} {
  error "scan stitch: [llength [dict get $by_clock {}]] scan flops on no test clock select"
}

# LANE CHAINS
# The RTL brings each lane's chains out on its bits of scan_out. This only
# checks that each port is still driven by its lane.
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set port [expr {4 * $lane + $bit}]
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      }
    }
    set lane_net [[[$block findInst u_lane$lane] findITerm "scan_out\[$bit\]"] getNet]
    if {$net ne $lane_net} {
      error "scan stitch: scan_out\[$port\] is not driven by u_lane$lane scan_out\[$bit\]"
    }
  }
}
