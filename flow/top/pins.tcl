source [file join [file dirname [info script]] strip.tcl]
strip_geometry

set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::lane_master [[ord::get_db] findMaster hawfinch_lane]

proc strip_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Centre x of a lane pin, from the lane's abstract and its planned origin.
proc strip_lane_pin_x {lane pin} {
  set mterm [$::lane_master findMTerm $pin]
  if {$mterm == "NULL"} {
    error "pins: hawfinch_lane has no pin $pin"
  }
  set box [$mterm getBBox]
  return [expr {$::strip(lane$lane) + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc strip_pin {name layer x y} {
  if {$layer == "M4"} {
    set size {0.4 0.024}
  } else {
    set size {0.024 0.4}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set north $::strip(die_height)
set east $::strip(die_width)

# SAMPLE PORTS
# Each input sits straight above the lane pin that it feeds and each output
# straight below the lane pin that drives it, so the sample path is one
# vertical wire across the channel.
set south_centre {}
set west_side {}
set east_side {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^cfr([0-3])_data\[([0-9]+)\]$} $name -> lane bit]} {
    strip_pin $name M5 [strip_lane_pin_x $lane "in_data\[$bit\]"] $north
  } elseif {[regexp {^cfr([0-3])_valid$} $name -> lane]} {
    strip_pin $name M5 [strip_lane_pin_x $lane in_valid] $north
  } elseif {$name == "cfr0_cfg"} {
    # The configuration flag goes to the path-0 tap, two tracks from its valid.
    strip_pin $name M5 [expr {[strip_lane_pin_x 0 in_valid] + 0.096}] $north
  } elseif {[regexp {^dac([0-3])_data\[([0-9]+)\]$} $name -> lane bit]} {
    strip_pin $name M5 [strip_lane_pin_x $lane "out_data\[$bit\]"] 0
  } elseif {[regexp {^dac([0-3])_valid$} $name -> lane]} {
    strip_pin $name M5 [strip_lane_pin_x $lane out_valid] 0
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind bit] && $bit < 16} {
    strip_pin $name M5 [strip_lane_pin_x [expr {$bit / 4}] "scan_$kind\[[expr {$bit % 4}]\]"] 0
  } elseif {[string match obs_* $name]} {
    lappend east_side $name
  } elseif {[string match sts_* $name] || $name == "rate_ack"} {
    lappend west_side $name
  } else {
    lappend south_centre $name
  }
}

# OBSERVATION
# East edge, in the south channel, on the way to the capture in the middle block.
set y 1.0
foreach name [lsort -dictionary $east_side] {
  strip_pin $name M4 $east [strip_track $y 0.012 0.048]
  set y [expr {$y + 0.24}]
}

# STATUS
# West edge, in the north channel that carries the status wires.
set y [expr {$::strip(lane_y) + $::strip(lane_height) + 0.4}]
foreach name [lsort -dictionary $west_side] {
  strip_pin $name M4 0 [strip_track $y 0.012 0.048]
  set y [expr {$y + 0.096}]
}

# CLOCKS, RESETS AND TEST
# South centre, under the clock mux, with the clocks in the middle.
set order {scan_in[16] scan_in[17] scan_in[18] scan_in[19] test_mode scan_en rst_n adp_rst_n \
  clk_a clk_b clk_adp scan_clk rate_sel mute scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set rest [lsort -dictionary [lmap name $south_centre {expr {[lsearch -exact $order $name] < 0 ? $name : [continue]}}]]
set group [concat [lmap name $order {expr {[lsearch -exact $south_centre $name] >= 0 ? $name : [continue]}}] $rest]
set spacing 0.96
set x [expr {$::strip(centre) - $spacing * ([llength $group] - 1) / 2.0}]
foreach name $group {
  strip_pin $name M5 [strip_track $x 0.012 0.048] 0
  set x [expr {$x + $spacing}]
}
