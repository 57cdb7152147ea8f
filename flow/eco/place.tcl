set block [ord::get_db_block]
set added [eco_read_list $::env(ECO_OUT)/cells_added.txt]

# FROZEN CELLS
# Every cell but the new ones is locked, so legalization moves only the cones. The release's taps
# are the only cells that it locked itself, and the final step unlocks the rest again.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# START POSITIONS
# Each new cell starts at the mean of the pins that it connects to, new cells included, and the
# means are taken again until they settle. Frozen nets of more than 16 pins, such as the tree
# leaf and scan enable, pull nothing.
array set position {}
set moving {}
foreach name $added {
  set inst [$block findInst $name]
  lappend moving $inst
  set position($name) {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $moving {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16 && ![string match $::env(ECO_PREFIX)* [$net getName]]} continue
      foreach other $pins {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set peer_name [$peer getName]
        if {[info exists position($peer_name)]} {
          if {$position($peer_name) eq ""} continue
          lassign $position($peer_name) x y
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            set box [$peer getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      set position([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $moving {
  set name [$inst getName]
  if {$position($name) eq ""} { error "eco: $name connects to nothing that is placed" }
  lassign $position($name) x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# DISTANCE
# How far each new cell landed from its start, and from the mean of its pins.
set report [open $::env(ECO_OUT)/placement.txt w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $moving {
  lassign $position([$inst getName]) x y
  lassign [$inst getLocation] placed_x placed_y
  puts $report [format "%-50s %-26s start %8.2f %8.2f placed %8.2f %8.2f moved %6.2f um" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
close $report
