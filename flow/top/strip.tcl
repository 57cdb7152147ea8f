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
  # At 10.8 um the south channel overflowed 368 gcell edges at placement where
  # lanes 0 and 1 enter the middle block. At 17.28 um it holds the links,
  # capture taps, configuration buses and trunk with 22 edges left.
  set ::strip(south) 17.28                        ;# exchange links, capture taps, clock trunk
  set ::strip(north) 4.0                          ;# input buffers, path-0 tap, status wires
  set ::strip(edge) 1.728
  set ::strip(link_gap) 3.0
  set ::strip(die_height) [strip_snap [expr {$::strip(south) + $lane_height + $::strip(north)}] $::strip(row)]

  # MIDDLE BLOCK
  # West to east: capture column (pins east), west sample region, coupling
  # memory (pins west), covariance column (pins east), engine region, capture
  # column (pins east), east sample region, table memory (pins west).
  #
  # Synthesis gives the top 4,504 um2 of cells (31,054 cells, 6,714 flops).
  # The scan swap adds 0.073 um2 to each of the 6,694 flops on scan_clk,
  # 489 um2, and the tree, repair and hold cells about 20% more, so the top
  # ends near 5,990 um2. The sample regions keep 14.688 um, which holds the
  # lane-side logic in them and in the rows under the short columns. The
  # engine region takes the rest: at 51.84 um the middle block is 148.87 um
  # wide with 9,990 um2 of rows, 60% full at the end and 50% at placement,
  # and the south channel's 3,100 um2 of rows stay in reserve. The die grows
  # to 470.0 x 109.35 um, a strip of 4.3:1 in place of the planned 4:1,
  # because the lanes' row holds the height and the top logic is about
  # 1.7 times the planned 2,700 um2.
  lassign [strip_master_size fakeregfile_128x64] capture_width capture_height
  lassign [strip_master_size fakeram_256x128] coupling_width coupling_height
  lassign [strip_master_size fakeram7_128x64] covariance_width covariance_height
  lassign [strip_master_size fakeram7_256x32] table_width table_height
  set ::strip(sample_width) 14.688
  set ::strip(engine_width) 51.84
  set ::strip(back_gap) 1.728                     ;# macro backs, and macro to lane

  set x [expr {$::strip(edge)}]
  foreach lane {0 1} {
    set ::strip(lane$lane) [strip_snap $x $::strip(x_pitch)]
    set x [expr {$::strip(lane$lane) + $lane_width + $::strip(link_gap)}]
  }
  set ::strip(middle_west) [expr {$::strip(lane1) + $lane_width}]
  set x [strip_snap [expr {$::strip(middle_west) + $::strip(back_gap)}] $::strip(x_pitch)]
  set ::strip(capture_west) $x
  set x [expr {$x + $capture_width}]
  set ::strip(sample_west) [list $x [expr {$x + $::strip(sample_width)}]]
  set x [strip_snap [expr {$x + $::strip(sample_width)}] $::strip(x_pitch)]
  set ::strip(coupling) $x
  set x [strip_snap [expr {$x + $coupling_width + $::strip(back_gap)}] $::strip(x_pitch)]
  set ::strip(covariance) $x
  set x [expr {$x + $covariance_width}]
  set ::strip(engine) [list $x [expr {$x + $::strip(engine_width)}]]
  set x [strip_snap [expr {$x + $::strip(engine_width)}] $::strip(x_pitch)]
  set ::strip(capture_east) $x
  set x [expr {$x + $capture_width}]
  set ::strip(sample_east) [list $x [expr {$x + $::strip(sample_width)}]]
  set x [strip_snap [expr {$x + $::strip(sample_width)}] $::strip(x_pitch)]
  set ::strip(table) $x
  set ::strip(middle_east) [expr {$x + $table_width + $::strip(back_gap)}]
  set x $::strip(middle_east)
  foreach lane {2 3} {
    set ::strip(lane$lane) [strip_snap $x $::strip(x_pitch)]
    set x [expr {$::strip(lane$lane) + $lane_width + $::strip(link_gap)}]
  }
  set ::strip(die_width) [strip_snap [expr {$::strip(lane3) + $lane_width + $::strip(edge)}] $::strip(x_pitch)]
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
