# The placed database goes out as DEF and Verilog, since only the router reads its own .odb.
read_db $::env(PLACED_DB)

set stem [file rootname $::env(PLACED_DB)]
write_def $stem.def
write_verilog $stem.v
