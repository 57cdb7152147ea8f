proc strip_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "strip: no LEF master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc strip_snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
}

proc strip_floor {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}

# Every hook takes its coordinates from here, so the floorplan, pins, grid
# and fences agree. The sizes come from the LEF masters.
proc strip_geometry {} {
  if {[info exists ::strip(die_width)]} {
    return
  }

  # GRIDS
  # Origins on 1.728 um line up the site (0.054) with the M1 to M7 tracks.
  # Rows on 2.16 um line up the 0.27 um rows with the macros' M4 pins.
  set ::strip(x_pitch) 1.728
  set ::strip(y_pitch) 2.16
  set ::strip(row) 0.27

  # LANES
  lassign [strip_master_size hawfinch_lane] lane_width lane_height
  set ::strip(lane_width) $lane_width
  set ::strip(lane_height) $lane_height
  # The lanes' row fixes the height: 10.8 um south, 94.5 um of lanes and
  # 7.02 um north give 112.32 um, and the width is four times that.
  set ::strip(south) 10.8                         ;# link registers, capture taps, clock trunk
  set ::strip(north) 7.02                         ;# input buffers, path-0 tap, status wires
  set ::strip(edge) 1.728
  set ::strip(link_gap) 3.456
  set ::strip(die_height) [strip_snap [expr {$::strip(south) + $lane_height + $::strip(north)}] $::strip(row)]
  set ::strip(die_width) [strip_snap [expr {4.0 * $::strip(die_height)}] $::strip(x_pitch)]

  # Lanes 0 and 1 stand from the west edge, lanes 3 and 2 from the east
  # edge, and the middle block takes what is left between them.
  set ::strip(lane0) [strip_snap $::strip(edge) $::strip(x_pitch)]
  set ::strip(lane1) [strip_snap [expr {$::strip(lane0) + $lane_width + $::strip(link_gap)}] $::strip(x_pitch)]
  set ::strip(lane3) [strip_floor [expr {$::strip(die_width) - $::strip(edge) - $lane_width}] $::strip(x_pitch)]
  set ::strip(lane2) [strip_floor [expr {$::strip(lane3) - $::strip(link_gap) - $lane_width}] $::strip(x_pitch)]
  set ::strip(middle_west) [expr {$::strip(lane1) + $lane_width}]
  set ::strip(middle_east) $::strip(lane2)

  # MIDDLE BLOCK
  # West to east: capture column (pins east), west sample region, coupling
  # memory (pins west), covariance column (pins east), engine region, capture
  # column (pins east), east sample region, table memory (pins west).
  #
  # The macros take 58.52 um of the middle block's 169.8 um. The sample
  # regions get 20.736 um each, so that the capture write side, the
  # configuration bus and the coupling control sit in the middle block and
  # not in the 10.8 um south channel. The engine region takes the rest,
  # about 62.8 um.
  lassign [strip_master_size fakeregfile_128x64] capture_width capture_height
  lassign [strip_master_size fakeram_256x128] coupling_width coupling_height
  lassign [strip_master_size fakeram7_128x64] covariance_width covariance_height
  lassign [strip_master_size fakeram7_256x32] table_width table_height
  set ::strip(sample_width) 20.736
  set ::strip(back_gap) 1.728                     ;# macro backs, and macro to lane

  set x [strip_snap [expr {$::strip(middle_west) + $::strip(back_gap)}] $::strip(x_pitch)]
  set ::strip(capture_west) $x
  set x [expr {$x + $capture_width}]
  set ::strip(sample_west) [list $x [expr {$x + $::strip(sample_width)}]]
  set ::strip(coupling) [strip_snap [expr {$x + $::strip(sample_width)}] $::strip(x_pitch)]
  set ::strip(covariance) [strip_snap [expr {$::strip(coupling) + $coupling_width + $::strip(back_gap)}] $::strip(x_pitch)]

  set ::strip(table) [strip_floor [expr {$::strip(middle_east) - $::strip(back_gap) - $table_width}] $::strip(x_pitch)]
  set ::strip(capture_east) [strip_floor [expr {$::strip(table) - $::strip(sample_width) - $capture_width}] $::strip(x_pitch)]
  set ::strip(sample_east) [list [expr {$::strip(capture_east) + $capture_width}] $::strip(table)]
  set ::strip(engine) [list [expr {$::strip(covariance) + $covariance_width}] $::strip(capture_east)]
  set ::strip(lane_y) [strip_snap $::strip(south) $::strip(y_pitch)]

  # Columns hang from the north edge, so the south strip under the tall
  # memories joins the clock mux, centre links and coupling control.
  set top [expr {floor($::strip(die_height) / $::strip(y_pitch)) * $::strip(y_pitch)}]
  set ::strip(coupling_y) [expr {$top - [strip_snap $coupling_height $::strip(y_pitch)]}]
  set ::strip(covariance_y) [expr {$top - [strip_snap [expr {4 * $covariance_height + 3 * $::strip(y_pitch)}] $::strip(y_pitch)]}]
  # The west capture column stands 4.32 um below the north edge, so that the
  # path-0 configuration wires and the status wires pass over it on M2 to M6.
  # Hanging from the edge, it left them M6 alone, and the global route
  # overflowed at its north end.
  set ::strip(capture_west_y) [expr {$top - [strip_snap [expr {2 * $capture_height}] $::strip(y_pitch)] - 4.32}]
  set ::strip(capture_east_y) [expr {$top - [strip_snap [expr {3 * $capture_height}] $::strip(y_pitch)]}]
  set ::strip(table_y) [expr {$top - [strip_snap $table_height $::strip(y_pitch)]}]
  set ::strip(centre) [expr {$::strip(die_width) / 2.0}]
}
