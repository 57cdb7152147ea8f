# The lane has four chains on its one clock. The flops are taken row by row in a snake, and the
# snake is cut into four bands of equal length, so that each link runs to a near neighbour.
set block [ord::get_db_block]
set chains 4
source [file join [file dirname [info script]] .. common scan_ports.tcl]

# The net that a port reaches through the input or output buffer that placement put at it.
proc inside_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
      return [[$inst findITerm $other] getNet]
    }
  }
  return $net
}

# FLOPS IN SNAKE ORDER
set row_height [ord::microns_to_dbu 0.27]
set placed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend placed [list $row $key $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set feed [inside_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $feed
    set feed [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the tie cell behind the port gives way to the chain's last flop.
  set out_net [inside_net [$block findBTerm "scan_out\[$chain\]"]]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} { error "scan_out\[$chain\] is not tied low" }
    odb::dbInst_destroy $tie
  }
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $feed
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $feed
  }
  odb::dbNet_destroy $out_net

  # Port buffer, kept from later repair
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {[[$bterm getNet] getId] == [$feed getId]} {
    scan_port_buffer $bterm $feed scan_out_buffer_$chain scan_out_net_$chain
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  puts "scan chain $chain: [llength $members] flops"
}
