# GAPS WITHOUT ROWS
# For each side of every block, the gap to the die edge or to the nearest
# block that it faces. A gap with less than 1 um2 of rows in it is a channel.
# rows holds {x0 y0 x1 y1} of every row and boxes {name x0 y0 x1 y1} of every
# block, in um. Returns {gap "name side"} for each channel.
proc row_area {rows x0 y0 x1 y1} {
  set area 0.0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

proc empty_gaps {boxes rows die_x0 die_y0 die_x1 die_y1} {
  set channels {}
  foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    foreach side {west east south north} {
      switch $side {
        west  { set gap [expr {$x0 - $die_x0}] }
        east  { set gap [expr {$die_x1 - $x1}] }
        south { set gap [expr {$y0 - $die_y0}] }
        north { set gap [expr {$die_y1 - $y1}] }
      }
      foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$other_name == $name} {
          continue
        }
        set beside [expr {min($y1, $oy1) - max($y0, $oy0) > 0.01}]
        set above [expr {min($x1, $ox1) - max($x0, $ox0) > 0.01}]
        if {$side == "west" && $beside && $ox1 <= $x0 + 0.01} { set gap [expr {min($gap, $x0 - $ox1)}] }
        if {$side == "east" && $beside && $ox0 >= $x1 - 0.01} { set gap [expr {min($gap, $ox0 - $x1)}] }
        if {$side == "south" && $above && $oy1 <= $y0 + 0.01} { set gap [expr {min($gap, $y0 - $oy1)}] }
        if {$side == "north" && $above && $oy0 >= $y1 - 0.01} { set gap [expr {min($gap, $oy0 - $y1)}] }
      }
      if {$gap < 0.01} {
        continue
      }
      switch $side {
        west  { set area [row_area $rows [expr {$x0 - $gap}] $y0 $x0 $y1] }
        east  { set area [row_area $rows $x1 $y0 [expr {$x1 + $gap}] $y1] }
        south { set area [row_area $rows $x0 [expr {$y0 - $gap}] $x1 $y0] }
        north { set area [row_area $rows $x0 $y1 $x1 [expr {$y1 + $gap}]] }
      }
      if {$area < 1.0} {
        lappend channels [list $gap "$name $side"]
      }
    }
  }
  return $channels
}
