# Verilog netlist of a level's database for the scan shift simulation

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
