# The sign-off command and the open tools read the placed layout as DEF,
# and equivalence reads its netlist.
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
