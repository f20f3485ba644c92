# Netlist of a placed or routed database for the scan shift simulation

read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_SIM_NETLIST)
