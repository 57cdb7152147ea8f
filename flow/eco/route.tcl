# NETS TO ROUTE
# Every net whose pins differ from the frozen database, or that touches a cell that was added,
# resized or moved, loses its wire and is routed again. The router keeps all other wires.
set touched [eco_changed_nets [eco_frozen connectivity] [eco_connectivity] [eco_frozen instances] [eco_instances]]
eco_write_list $out/nets_touched.txt $touched
set antennas [eco_route_nets $touched $out/congestion.rpt]
eco_log "route: [llength $touched] nets touched, antenna violations $antennas"
