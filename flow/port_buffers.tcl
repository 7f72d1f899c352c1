# Port buffers

# Timing-driven placement and repair can drop the buffer that buffer_ports put
# on a port, which leaves the port on logic and fails the sign-off rule that
# every port meets a buffer. Put a buffer back on each such port and keep it.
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

  # Buffer an output port alone, so that the logic on its net keeps its driver
  # Slew repair can take the output buffer off a scan_out port whose chain
  # register also feeds logic.
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  puts "ports: buffer [get_full_name $buffer] put back on $name, which fed $logic"
  incr restored
}
puts "ports: $restored port buffers put back"
