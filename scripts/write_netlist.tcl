# Netlist of a saved stage

# Read the stage named by the environment
set stage_db $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
puts "write_netlist: $stage_db -> $netlist"
read_db $stage_db

# Write the logical netlist without physical-only cells
write_verilog $netlist
