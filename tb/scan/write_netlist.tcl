# Netlist of a placed layout, with its scan chains, for gate-level runs
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
