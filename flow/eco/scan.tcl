set block [ord::get_db_block]
source $::env(ECO_CONES)

# SCAN STITCH
# A new flop goes into the chain of the nearest scan flop on its own tree leaf, just ahead of
# it, so that no chain crosses between trees and the chain's ends stay where they are.
proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set stitched {}
foreach entry $eco_new_registers {
  set flop [$block findInst [lindex $entry 0]]
  if {[[$flop findITerm SI] getNet] ne "NULL"} continue
  set nearest ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[[$other findITerm SI] getNet] eq "NULL"} continue
    if {$nearest eq "" || [eco_distance $flop $other] < [eco_distance $flop $nearest]} {
      set nearest $other
    }
  }
  if {$nearest eq ""} { error "eco: no stitched scan flop on the leaf of [$flop getName]" }
  set shift_in [$nearest findITerm SI]
  set feed [$shift_in getNet]
  $shift_in disconnect
  [$flop findITerm SI] connect $feed
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  $shift_in connect $output
  lappend stitched "[$flop getName] before [$nearest getName]"
  puts "eco: scan flop [$flop getName] stitched ahead of [$nearest getName]"
}
eco_write_list $::env(ECO_OUT)/scan_stitch.txt $stitched
