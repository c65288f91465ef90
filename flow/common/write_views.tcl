# Placed views for the checks

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
