set block [ord::get_db_block]

# NETS TO ROUTE
# Every net whose pins differ from the frozen database, or that touches a cell that was added,
# resized or moved, loses its wire and is routed again. The router keeps all other wires.
set touched [eco_changed_nets [eco_frozen connectivity] [eco_connectivity] [eco_frozen instances] [eco_instances]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_write_list $out/nets_touched.txt $touched

# GLOBAL AND DETAILED ROUTE
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $out/antennas.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 0
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $out/antennas.rpt]
}
eco_log "route: [llength $touched] nets touched, antenna violations $antennas"
