# The placed database goes out as DEF and Verilog, since only the router reads its own .odb.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] { read_lef $lef }
read_db $::env(PLACED_DB)

set stem [file rootname $::env(PLACED_DB)]
write_def $stem.def
write_verilog $stem.v
