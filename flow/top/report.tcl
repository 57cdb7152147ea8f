source [file join [file dirname [info script]] strip.tcl]

# SLOW CORNER
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
strip_geometry
set out [open $::env(REPORT_OUT) w]

# TIMING
# The lane clock is timed in func_a through the clk_a gate.
foreach clock {clk_a clk_adp} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-10s no constrained path" $clock]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-10s worst setup slack %7.1f ps, from %s to %s" $clock [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out [format "%-10s worst hold slack %7.1f ps" all [sta::worst_slack -min]]

# REGIONS
# Cell area over row area in each logic region of the strip.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [strip_master_size fakeregfile_128x64] capture_width
lassign [strip_master_size fakeram7_128x64] covariance_width
lassign [strip_master_size fakeram7_256x32] table_width
set lane_top [expr {$::strip(lane_y) + $::strip(lane_height)}]
set height $::strip(die_height)
set regions [list \
  "north channel" 0 $lane_top $::strip(middle_west) $height \
  "north channel" $::strip(middle_east) $lane_top $::strip(die_width) $height \
  "south channel" 0 0 $::strip(middle_west) $::strip(lane_y) \
  "south channel" $::strip(middle_east) 0 $::strip(die_width) $::strip(lane_y) \
  "west sample region" $::strip(middle_west) 0 $::strip(coupling) $height \
  "engine region" $::strip(coupling) 0 $::strip(capture_east) $height \
  "east sample region" $::strip(capture_east) 0 $::strip(middle_east) $height]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
array set cell_area {}
array set row_area {}
foreach {name x0 y0 x1 y1} $regions {
  if {![info exists cell_area($name)]} {
    set cell_area($name) 0.0
    set row_area($name) 0.0
  }
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set row_area($name) [expr {$row_area($name) + $dx * $dy}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area($name) [expr {$cell_area($name) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
}
foreach name [lsort [array names row_area]] {
  set share [expr {$row_area($name) > 0 ? 100.0 * $cell_area($name) / $row_area($name) : 0}]
  puts $out [format "%-20s %8.1f um2 of cells in %8.1f um2 of rows, %5.1f%%" $name $cell_area($name) $row_area($name) $share]
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set used 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set ibox [$inst getBBox]
      set used [expr {$used + double([$ibox getDX]) * [$ibox getDY] / $dbu / $dbu}]
    }
  }
  puts $out [format "%-20s %8.1f um2 of cells in a fence of %8.1f um2, %5.1f%%" "fence [$region getName]" $used $area [expr {100.0 * $used / $area}]]
}
close $out

# CONGESTION
# A global route on the placed cells, with the layers and derating that the
# flow routes the top with, gives the overflow before the tree is built.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set congestion [file rootname $::env(REPORT_OUT)]_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion
set overflow {}
set text [read [open $congestion]]
foreach kind {Horizontal Vertical} {
  dict set overflow $kind [regexp -all "violation type: $kind" $text]
}
set out [open $::env(REPORT_OUT) a]
puts $out [format "%-20s %d horizontal and %d vertical gcell edges over capacity, listed in %s" \
  "global route" [dict get $overflow Horizontal] [dict get $overflow Vertical] [file tail $congestion]]
close $out
