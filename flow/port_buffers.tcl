# Port buffers

# Timing-driven placement can drop the buffer that buffer_ports put on an
# input, which leaves the port on logic and fails the sign-off rule that every
# port meets a buffer. Put a buffer back on each such input and keep it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_cell_pattern {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$}
set restored 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $clock_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  set logic [lsearch -all -inline -not -regexp $cells $port_cell_pattern]
  if {![llength $logic]} {
    continue
  }

  # Outputs keep their buffers through placement, so a miss there is an error
  if {[$bterm getIoType] ne "INPUT"} {
    utl::error FLW 940 "output port $name is driven by $logic, not a buffer"
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "ports: buffer [get_full_name $buffer] put back on $name, which fed $logic"
  incr restored
}
puts "ports: $restored input buffers put back"
