# ROW AREA
# Area of the rows {x0 y0 x1 y1} inside a box, in um2.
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

# CHANNELS
# For each side of every lane and memory, the band to the die edge or to the
# nearest lane or memory that it faces, with rows in it or not.
# boxes holds {name kind x0 y0 x1 y1} of every block in um, kind being lane
# or memory. Only the middle block's own logic regions are exempt: a band
# across a memory's west or east side, which is a sample or engine region or
# a memory's back (the band between a lane and a memory is measured from the
# lane), and the band under a memory column down to the south edge, which
# holds the clock mux and the centre links.
# Returns {gap "name side" exempt} for each band.
proc channel_bands {boxes die_x0 die_y0 die_x1 die_y1} {
  set bands {}
  foreach entry $boxes {
    lassign $entry name kind x0 y0 x1 y1
    foreach side {west east south north} {
      switch $side {
        west  { set gap [expr {$x0 - $die_x0}] }
        east  { set gap [expr {$die_x1 - $x1}] }
        south { set gap [expr {$y0 - $die_y0}] }
        north { set gap [expr {$die_y1 - $y1}] }
      }
      set facing edge
      foreach other $boxes {
        lassign $other other_name other_kind ox0 oy0 ox1 oy1
        if {$other_name == $name} {
          continue
        }
        set beside [expr {min($y1, $oy1) - max($y0, $oy0) > 0.01}]
        set above [expr {min($x1, $ox1) - max($x0, $ox0) > 0.01}]
        set distance {}
        if {$side == "west" && $beside && $ox1 <= $x0 + 0.01} { set distance [expr {$x0 - $ox1}] }
        if {$side == "east" && $beside && $ox0 >= $x1 - 0.01} { set distance [expr {$ox0 - $x1}] }
        if {$side == "south" && $above && $oy1 <= $y0 + 0.01} { set distance [expr {$y0 - $oy1}] }
        if {$side == "north" && $above && $oy0 >= $y1 - 0.01} { set distance [expr {$oy0 - $y1}] }
        if {$distance != "" && $distance < $gap} {
          set gap $distance
          set facing $other_kind
        }
      }
      if {$gap < 0.01} {
        continue
      }
      set exempt 0
      if {$kind == "memory" && $side in {west east}} {
        set exempt 1
      }
      if {$kind == "memory" && $side == "south" && $facing == "edge"} {
        set exempt 1
      }
      lappend bands [list $gap "$name $side" $exempt]
    }
  }
  return $bands
}
