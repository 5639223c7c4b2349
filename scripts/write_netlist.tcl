# Netlist of a stored layout

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of $::env(NETLIST_DB) in $::env(NETLIST_FILE)"
