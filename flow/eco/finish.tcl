set block [ord::get_db_block]

# NETLIST AND LAYOUT
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef

# ROUTER CHECKS
detailed_route -check_only -output_drc $out/final_drc.rpt
set drc_file [open $out/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_count [check_antennas -report_file $out/final_antennas.rpt]

# GDS
# The stock flow's merge, with the lanes' GDS among the inputs.
set ::env(GDS_ALLOW_EMPTY) fake.*
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out/6_final.def \
  -rd in_files=$::env(ECO_GDS_FILES) -rd seal_file= -rd out_file=$out/6_final.gds \
  -rd tech_file=$::env(ECO_KLAYOUT_TECH) -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out/gds.log 2>@1

# CELL LIST
# Every cell of the frozen database that is gone, resized or moved, and every new one, with its reason.
set frozen_instances [eco_frozen instances]
set final_instances [eco_instances]
set reasons [dict create]
foreach line [concat [eco_read_list $out/cells_added_reasons.txt] [eco_read_list $out/cells_repair.txt]] {
  lassign $line name master reason
  dict lappend reasons $name $reason
}
foreach line [eco_read_list $out/cells_swept.txt] {
  dict lappend reasons [lindex $line 0] "swept: its outputs drove nothing after the change"
}
proc eco_filler {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}
set rows {}
array set tally {added 0 removed 0 resized 0 moved 0 fill_removed 0 fill_added 0}
dict for {name entry} $final_instances {
  set master [lindex $entry 0]
  if {![dict exists $frozen_instances $name]} {
    if {[eco_filler $master]} { incr tally(fill_added); continue }
    incr tally(added)
    set why [expr {[dict exists $reasons $name] ? [join [dict get $reasons $name] "; "] : "no reason recorded"}]
    lappend rows [format "%-9s %-45s %-26s %s" added $name $master $why]
    continue
  }
  set old [dict get $frozen_instances $name]
  if {[eco_filler $master]} continue
  set why [expr {[dict exists $reasons $name] ? [join [dict get $reasons $name] "; "] : "no reason recorded"}]
  if {[lindex $old 0] ne $master} {
    incr tally(resized)
    lappend rows [format "%-9s %-45s %-26s %s" resized $name $master "from [lindex $old 0]: $why"]
  }
  if {[lrange $old 1 2] ne [lrange $entry 1 2]} {
    incr tally(moved)
    lappend rows [format "%-9s %-45s %-26s %s" moved $name $master $why]
  }
}
dict for {name entry} $frozen_instances {
  if {[dict exists $final_instances $name]} continue
  set master [lindex $entry 0]
  if {[eco_filler $master]} { incr tally(fill_removed); continue }
  incr tally(removed)
  set why [expr {[dict exists $reasons $name] ? [join [dict get $reasons $name] "; "] : "no reason recorded"}]
  lappend rows [format "%-9s %-45s %-26s %s" removed $name $master $why]
}
eco_write_list $out/cells.txt [linsert [lsort $rows] 0 [format "%-9s %-45s %-26s %s" change instance master reason]]

# The exceptions that a [frozen] check of this layout needs, named as the check prints them, which
# is without the database's escapes. An added cell is a change only where it joins the clock tree,
# and the check refuses a name that matches no change.
set exceptions {}
foreach row $rows {
  lassign $row kind name master
  if {$kind eq "added" && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
  lappend exceptions [string map {\\ {}} $name]
}
eco_write_list $out/frozen_except.txt [lsort -unique $exceptions]

# FIGURES
set frozen_wires [eco_frozen wires]
set final_wires [eco_wires]
set rerouted 0
dict for {name digest} $final_wires {
  if {![dict exists $frozen_wires $name] || [dict get $frozen_wires $name] ne $digest} { incr rerouted }
}
dict for {name digest} $frozen_wires {
  if {![dict exists $final_wires $name]} { incr rerouted }
}
set figures [open $out/figures.txt w]
foreach {label value} [list \
    "cells added" $tally(added) "cells removed" $tally(removed) "cells resized" $tally(resized) \
    "cells moved" $tally(moved) "filler cells removed" $tally(fill_removed) "filler cells added" $tally(fill_added) \
    "nets rerouted" $rerouted "router DRC violations" $drc_count "antenna violations" $antenna_count] {
  puts $figures [format "%-22s %d" $label $value]
}
close $figures
