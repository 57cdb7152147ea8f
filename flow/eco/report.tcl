source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_REPORT_DB)

# CONSTRAINTS
# One mode a session, from the mode's own constraints, with the tree built.
set mode $::env(ECO_REPORT_MODE)
set ::clock_tree_built 1
foreach name [list clocks environment crossings $mode] {
  read_sdc $::env(HAWFINCH_ROOT)/constraints/hawfinch/$name.sdc
}
source $::env(HAWFINCH_ROOT)/flow/common/parasitics.tcl
source $::env(HAWFINCH_ROOT)/flow/top/final_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# WORST PATHS
# Over the whole design, and through the outputs of the cells that the stage added.
set out [open $::env(ECO_REPORT_OUT) a]
set new_cells {}
foreach path $::env(ECO_REPORT_CELLS) {
  if {![file exists $path]} continue
  set names [open $path]
  foreach line [split [read $names] \n] {
    # Names keep the database's escapes, so the first word is taken as it stands.
    if {$line ne ""} { lappend new_cells {*}[get_cells -quiet [lindex [split $line] 0]] }
  }
  close $names
}
set new_outputs [get_pins -quiet -of_objects $new_cells -filter "direction == output"]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach scope {all new} {
      if {$scope eq "new"} {
        if {![llength $new_outputs]} continue
        set paths [find_timing_paths -corner $corner -path_delay $delay -through $new_outputs -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      if {![llength $paths]} {
        puts $out [format "%-7s %-5s %-6s %-4s no constrained path" $mode $corner $check $scope]
        continue
      }
      set path [lindex $paths 0]
      puts $out [format "%-7s %-5s %-6s %-4s %8.1f ps  %s -> %s" $mode $corner $check $scope [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
