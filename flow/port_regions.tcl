# Port register regions

# Each interface's first and last registers are held in a region along the
# stretch of edge where its pins stand, so that no port path crosses the die.
# The track input unit goes there whole, and the track bus then crosses the
# channel from register to register. The box runs along the pins, 20 um past
# each end, and is deep enough to hold its registers at 40% of its area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_margin 20.0
set region_density 0.4
set region_min_depth 20.0
set port_interfaces {
  trk_   {u_track_in.*}
  hit_   {}
  roi_   {}
  ref_   {}
  s_axi_ {}
}

# Find the registers at the ports
# The search runs through the logic from each input to the registers that it
# reaches, and back from each output to the registers that drive it. Clock
# gates count, since an enable from a port is timed into them. SRAMs stay
# where the floorplan put them.
proc port_registers {prefix} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "${prefix}*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == $forward} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

foreach {prefix patterns} $port_interfaces {
  set registers [port_registers $prefix]
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  if {![dict size $registers]} {
    utl::error FLW 950 "no register found at the $prefix ports"
  }

  # Span of the pins
  set pin_box ""
  foreach bterm [$block getBTerms] {
    if {![string match "${prefix}*" [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$pin_box eq ""} {
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pin_box x0 y0 x1 y1
      set pin_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign [lmap value $pin_box {expr {$value / double($dbu)}}] pin_x0 pin_y0 pin_x1 pin_y1
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  # Size the box for its registers
  set area 0.0
  dict for {name inst} $registers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  if {$pin_x1 - $pin_x0 > $pin_y1 - $pin_y0} {
    set length [expr {$pin_x1 - $pin_x0 + 2 * $region_margin}]
  } else {
    set length [expr {$pin_y1 - $pin_y0 + 2 * $region_margin}]
  }
  set depth [expr {max($region_min_depth, $area / $region_density / $length)}]

  # Place the box against the edge of the pins
  set x0 [expr {max($core_x0, $pin_x0 - $region_margin)}]
  set x1 [expr {min($core_x1, $pin_x1 + $region_margin)}]
  set y0 [expr {max($core_y0, $pin_y0 - $region_margin)}]
  set y1 [expr {min($core_y1, $pin_y1 + $region_margin)}]
  if {$pin_x1 <= $core_x0} {
    set x0 $core_x0
    set x1 [expr {$core_x0 + $depth}]
  } elseif {$pin_x0 >= $core_x1} {
    set x0 [expr {$core_x1 - $depth}]
    set x1 $core_x1
  } elseif {$pin_y1 <= $core_y0} {
    set y0 $core_y0
    set y1 [expr {$core_y0 + $depth}]
  } elseif {$pin_y0 >= $core_y1} {
    set y0 [expr {$core_y1 - $depth}]
    set y1 $core_y1
  } else {
    utl::error FLW 951 "the $prefix pins are not on the die edge"
  }

  # Create the region and its group
  set name "ports_[string trimright $prefix _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  dict for {inst_name inst} $registers {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d registers of %.0f um2 in (%.1f %.1f) (%.1f %.1f)" \
    $name [dict size $registers] $area $x0 $y0 $x1 $y1]
}
