source [file join [file dirname [info script]] strip.tcl]
strip_geometry

proc strip_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc strip_place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# LANES
# Path order runs west to east, every lane unmirrored.
set lanes [strip_instances hawfinch_lane]
if {[llength $lanes] != 4} {
  error "macros: expected 4 lanes, found [llength $lanes]"
}
foreach lane $lanes index {0 1 2 3} {
  strip_place $lane $::strip(lane$index) $::strip(lane_y) R0
}

# MEMORY COLUMNS
# Pins sit on the macros' west edge, so R0 faces a region to the west and
# MY one to the east. The capture memories split two west and three east,
# with the observation memory last, nearest the obs port.
set captures [strip_instances fakeregfile_128x64]
set covariances [strip_instances fakeram7_128x64]
set couplings [strip_instances fakeram_256x128]
set tables [strip_instances fakeram7_256x32]
if {[llength $captures] != 5 || [llength $covariances] != 4 || [llength $couplings] != 1 || [llength $tables] != 1} {
  error "macros: expected 5 capture, 4 covariance, 1 coupling and 1 table memory"
}
lassign [strip_master_size fakeregfile_128x64] capture_width capture_height
lassign [strip_master_size fakeram7_128x64] covariance_width covariance_height

set y $::strip(capture_west_y)
foreach memory [lrange $captures 0 1] {
  strip_place $memory $::strip(capture_west) $y MY
  set y [expr {$y + $capture_height}]
}
set y $::strip(capture_east_y)
foreach memory [lrange $captures 2 4] {
  strip_place $memory $::strip(capture_east) $y MY
  set y [expr {$y + $capture_height}]
}
strip_place [lindex $couplings 0] $::strip(coupling) $::strip(coupling_y) R0
# The covariance memories stand one row pitch apart. Abutted, the router left
# each upper memory's rd_out[0] wire too near the obstruction of the one below.
set y $::strip(covariance_y)
foreach memory $covariances {
  strip_place $memory $::strip(covariance) $y MY
  set y [expr {$y + $covariance_height + $::strip(y_pitch)}]
}
strip_place [lindex $tables 0] $::strip(table) $::strip(table_y) R0

# HOLD BUFFER ROOM
# Rows stop MACRO_ROWS_HALO_X short of every macro. Beyond that, a strip in
# front of each pin edge is kept free by a soft blockage, which global
# placement obeys and the detailed placer does not, so the hold buffers that
# the memory inputs take at the fast corner (about five each) land there.
# A soft blockage can't also be partial in DEF.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout $::env(MACRO_ROWS_HALO_X)
set depth 3.0
foreach memory [concat $captures $covariances $couplings $tables] {
  set box [[[ord::get_db_block] findInst $memory] getBBox]
  if {[[[ord::get_db_block] findInst $memory] getOrient] == "R0"} {
    set x1 [expr {[$box xMin] - round($keepout * $dbu)}]
    set x0 [expr {$x1 - round($depth * $dbu)}]
  } else {
    set x0 [expr {[$box xMax] + round($keepout * $dbu)}]
    set x1 [expr {$x0 + round($depth * $dbu)}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# NORTH CHANNEL
# Over lanes 1 to 3 the north channel keeps only its two top rows, for the
# sample inputs' port buffers, since the path-0 configuration and status wires
# run along it. With all its rows, placement filled the channel over lane 1
# with status and engine logic, and the global route overflowed 768 gcell
# edges there. Over lane 0 the rows stay for the path-0 input logic. The rows
# are cut before the tap cells go in, so no end cap is left behind.
proc strip_cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {round($x0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu) || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $origin_x) / $pitch}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $pitch
    }
    set start [expr {$origin_x + (($x1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($end - $start) / $pitch}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $east $pitch
    }
  }
}
set lane_top [expr {$::strip(lane_y) + $::strip(lane_height)}]
foreach lane {1 2 3} {
  set x0 $::strip(lane$lane)
  strip_cut_rows $x0 $lane_top [expr {$x0 + $::strip(lane_width)}] [expr {$::strip(die_height) - 2 * $::strip(row)}]
}
