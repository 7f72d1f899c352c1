# Pin edges by interface

set edge_patterns {
  left   {trk_*}
  top    {hit_*}
  right  {roi_*}
  bottom {ref_* s_axi_* clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
}

# Sort the ports onto their edges
set edge_pins [dict create left {} top {} right {} bottom {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {side patterns} $edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    if {$edge ne ""} {
      break
    }
  }
  if {$edge eq ""} {
    utl::error FLW 911 "port $name has no edge"
  }
  dict lappend edge_pins $edge $name
}

# Constrain each edge
dict for {edge names} $edge_pins {
  puts "pins: [llength $names] on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:*
}
