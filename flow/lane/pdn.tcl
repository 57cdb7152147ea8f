# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# The grid ends on M6 and its M6 straps are the lane's supply pins, which the top's grid reaches
# from above. A strap pair every 4.32 um on M5 and M6 holds the lane's share of the drop (0.6%)
# and leaves about nine tenths of their tracks to signals.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.128 -pitch 4.32 -offset 1.0
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
