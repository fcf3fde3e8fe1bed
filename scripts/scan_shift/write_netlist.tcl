# Netlist of a saved stage, for a shift run ahead of the routed netlist
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
