source [file join [file dirname [info script]] strip.tcl]
strip_geometry

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the top's own rows. M7 straps every 5.4 um cross
# every 8.36 um memory column; at 10.8 um the east capture column had none, and
# its memories dropped 12% of VDD. The first M5 strap stands
# 1.3 um in, clear of the west edge's M4 pins. Straps over 1 um wide on M8
# and M9 need 1 um of spacing. M7 crosses the lanes and
# the macro columns and takes the M6 pins of both. M8 and M9 carry the
# current along and across the strip, with M9 straps every 12.5 um so that
# the feed points at 25 and 50 um always land on one.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane brings its own grid up to M6 pins. The top joins them from M7.
define_pdn_grid -name lanes -macro -cells hawfinch_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# The macros' supply pins are M4 bars across their full width. A denser
# M5 grid over each column picks them up and climbs through M6 and M7.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
