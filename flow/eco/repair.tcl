set block [ord::get_db_block]
set before_connectivity [eco_connectivity]
set before_instances [eco_instances]

# SCOPE
# Repair may change only the new cells and their nets. Everything else is marked dont_touch for
# the call and released after it, except what the release marked itself.
set changeable [dict create]
foreach name [eco_read_list $out/cells_added.txt] {
  dict set changeable $name 1
}
set held_instances {}
foreach inst [$block getInsts] {
  if {[dict exists $changeable [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_instances [$inst getName]
}
# Only the nets that a new cell drives are open, so repair never buffers a frozen net for a
# margin that the release already missed.
set open_nets [dict create]
dict for {name flag} $changeable {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { dict set open_nets [$net getName] 1 }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $open_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets [$net getName]
}

# REPAIR
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -repair_tns 100 -skip_cell_moves -verbose

foreach name $held_instances {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHANGES
# Cells that repair added, removed, resized or moved, by comparison with the routed database.
set after_instances [eco_instances]
set changes {}
dict for {name entry} $after_instances {
  if {![dict exists $before_instances $name]} {
    lappend changes [list $name [lindex $entry 0] "added by repair"]
    continue
  }
  set old [dict get $before_instances $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    lappend changes [list $name [lindex $entry 0] "resized by repair from [lindex $old 0]"]
  }
  if {[lrange $old 1 2] ne [lrange $entry 1 2]} {
    lappend changes [list $name [lindex $entry 0] "moved by repair or legalization"]
  }
}
dict for {name entry} $before_instances {
  if {![dict exists $after_instances $name]} {
    lappend changes [list $name [lindex $entry 0] "removed by repair"]
  }
}
eco_write_list $out/cells_repair.txt $changes

# ROUTE AGAIN
set touched [eco_changed_nets $before_connectivity [eco_connectivity] $before_instances $after_instances]
eco_write_list $out/nets_repair.txt $touched
set antennas [eco_route_nets $touched $out/congestion_repair.rpt]
eco_log "repair: [llength $changes] cell changes, [llength $touched] nets routed again, antenna violations $antennas"
