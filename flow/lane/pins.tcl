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

# Spreads ports evenly from x0 to x1 along one edge, on M5 because north and south edges take
# vertical pins.
proc spread {names x0 x1 y} {
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set third [expr {$width / 3}]
set centre [expr {$width / 2}]

# NORTH: SAMPLES IN
spread [ports {in_data* in_valid}] [expr {$width * 0.1}] [expr {$width * 0.9}] $height

# SOUTH, WEST THIRD: LEFT NEIGHBOUR AND CONFIGURATION CONTROL
spread [ports {left_data* left_valid cfg_write cfg_addr* cfg_apply_tables cfg_apply_coupling}] \
  0.5 [expr {$third - 0.5}] 0

# SOUTH, CENTRE THIRD: SAMPLES OUT, CLOCK, RESET, NEIGHBOUR OUT
# The clock pin is at the exact centre, so that the top's trunk reaches every lane alike.
spread [ports {out_data* out_valid}] [expr {$third + 0.5}] [expr {$centre - 1.0}] 0
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.5}] 0] -force_to_die_boundary
spread [ports {nbr_data* nbr_valid}] [expr {$centre + 1.0}] [expr {2 * $third - 0.5}] 0

# SOUTH, EAST THIRD: CONFIGURATION DATA, MUTE, SCAN, RIGHT NEIGHBOUR
spread [ports {cfg_data* mute scan_en scan_in* scan_out* right_data* right_valid}] \
  [expr {2 * $third + 0.5}] [expr {$width - 0.5}] 0
