# One session writes one corner's view. With several corners loaded, every view would take the
# slow corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)

# A routed lane comes with its SPEF, and the port budgets count from the built tree's mean arrival,
# as at sign-off. A placed lane has no tree, so its views take an ideal clock and wires estimated
# from placement. They serve CI's checks of the top's constraints and clocks, and no timing figure.
set routed [info exists ::env(VIEW_SPEF)]
if {$routed} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(HAWFINCH_ROOT)/flow/common/parasitics.tcl
  estimate_parasitics -placement
}

# The views leave out the drivers and loads, since write_timing_model would count the clock port's
# driving cell into every arc.
foreach name [list $::env(VIEW_MODE) ports] {
  read_sdc $::env(HAWFINCH_ROOT)/constraints/hawfinch_lane/$name.sdc
}

# The top builds its own lane-clock branch to this mean arrival.
if {$routed} {
  set insertion [open $::env(VIEW_OUT)/hawfinch_lane_$corner.insertion w]
  puts $insertion [format %.1f [mean_clock_arrival clk]]
  close $insertion
}

# The setup and hold arcs take the lane's derates, late data against early clock and the reverse,
# because the top's cell derate scales only delay arcs. The clock-to-output arcs stay underated,
# and the top derates them itself.
set environment [open $::env(HAWFINCH_ROOT)/constraints/hawfinch_lane/environment.sdc]
foreach line [split [read $environment] \n] {
  if {[string match set_timing_derate* $line]} {
    eval $line
  }
}
close $environment

write_timing_model -library_name hawfinch_lane_$corner $::env(VIEW_OUT)/hawfinch_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/hawfinch_lane.lef
}
