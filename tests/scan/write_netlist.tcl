# Stitched netlist for the scan shift simulation

# Read the layout database named by the environment
set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
puts "scan netlist: $database -> $netlist"
read_db $database

# Write the logical netlist, without fill and tap cells
write_verilog $netlist
puts "scan netlist: written"
