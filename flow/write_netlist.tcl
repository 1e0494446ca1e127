# Netlist of a saved stage, for the equivalence check: NETLIST_DB in, NETLIST_OUT out
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
