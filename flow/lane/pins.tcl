set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Ports named by pattern, in bit order.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places ports one pitch apart along an edge, from a start point in the
# given direction. North and south edges take vertical pins on M5, east and
# west edges horizontal pins on M4.
proc row_of_pins {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

set centre [expr {$width / 2}]
set pitch 0.288

# NORTH: SAMPLES IN
set names [ports {in_data* in_valid}]
set spread [expr {$width * 0.8 / [llength $names]}]
row_of_pins $names M5 [expr {$width * 0.1 + $spread / 2}] $height $spread 0

# SOUTH CENTRE
# The clock pin is at the exact centre, so that the top's trunk reaches every
# lane alike. The samples out and the neighbour output run west from it, and
# the reset, configuration, control and scan pins east, so that everything
# the middle block drives or reads lies within 20 um of the centre.
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
row_of_pins [lreverse [ports {out_data* out_valid nbr_data* nbr_valid}]] M5 [expr {$centre - $pitch}] 0 [expr {-$pitch}] 0
row_of_pins [ports {rst_n cfg_write cfg_apply_tables cfg_apply_coupling cfg_addr* cfg_data* mute scan_en scan_in* scan_out*}] \
  M5 [expr {$centre + $pitch}] 0 $pitch 0

# WEST AND EAST: NEIGHBOURS
# Each link input faces the lane that drives it, low on the edge, where the
# link registers stand in the gap between the lanes.
row_of_pins [ports {left_data* left_valid}] M4 0 1.0 0 $pitch
row_of_pins [ports {right_data* right_valid}] M4 $width 1.0 0 $pitch
