# Netlist from a database

read_db $::env(DB_FILE)

# Remove the ports that the comparison leaves out
# The reference for equivalence has no scan outputs, since the RTL ties them
# low and the chains that drive them are stitched after placement.
if {[info exists ::env(REMOVE_PORTS)]} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
        break
      }
    }
  }
  if {$removed == 0} {
    error "netlist: no port matches $::env(REMOVE_PORTS)"
  }
  puts "netlist: removed $removed ports matching $::env(REMOVE_PORTS)"
}

write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(DB_FILE)"
