# Netlist from a database

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(DB_FILE)"
