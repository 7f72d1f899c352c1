# Pin edges by interface

set edge_patterns {
  left   {trk_*}
  top    {hit_*}
  right  {roi_*}
  bottom {ref_* s_axi_* clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
}

# Find the SRAM rows and columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
if {![llength $macro_boxes]} {
  utl::error FLW 912 "no macro is placed, so the interface spans can't be set"
}
set macro_left [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]] / double($dbu)}]
set macro_right [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]] / double($dbu)}]
set east_column_left [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMin}]] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set channel_bottom 0.0
set channel_top 1e9
set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
foreach box $macro_boxes {
  if {[$box yMax] / double($dbu) < $middle_y} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax] / double($dbu))}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin] / double($dbu))}]
  }
}

# Spans of the interfaces on their edges
# Each interface keeps its pins on a 250 um stretch next to the place of its
# port registers, which a region then holds at the pins. The pixel tracks and
# ROI records enter and leave at the level of the central channel, the hits
# above the middle of the SRAM row, the AXI port below the layer 3 column and
# the refined tracks below the east band. The clk pin stands in the middle of
# the south edge, where the tree's trunk to the farthest registers is shortest.
set span 250.0
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set row_middle [expr {($macro_left + $macro_right) / 2.0}]
set column_3_middle [expr {($east_column_left + $macro_right) / 2.0}]
set east_band_middle [expr {($macro_right + $core_right) / 2.0}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set span_middles [dict create \
  trk_*   [list left $channel_middle] \
  roi_*   [list right $channel_middle] \
  hit_*   [list top $row_middle] \
  s_axi_* [list bottom $column_3_middle] \
  ref_*   [list bottom $east_band_middle] \
  clk     [list bottom $die_middle]]

# Sort the ports onto their edges and spans
set edge_pins [dict create left {} top {} right {} bottom {}]
set span_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set spanned 0
  dict for {pattern place} $span_middles {
    if {[string match $pattern $name]} {
      dict lappend span_pins $pattern $name
      set spanned 1
      break
    }
  }
  if {$spanned} {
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

# Constrain each interface to its span
set pin_bounds [dict create]
dict for {pattern names} $span_pins {
  lassign [dict get $span_middles $pattern] edge middle
  set width [expr {[llength $names] > 1 ? $span : 10.0}]
  set low [format %.1f [expr {$middle - $width / 2.0}]]
  set high [format %.1f [expr {$middle + $width / 2.0}]]
  puts "pins: [llength $names] $pattern on the $edge edge from $low to $high um"
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  foreach name $names {
    dict set pin_bounds $name [list $edge $low $high]
  }
}

# Constrain the other pins to their edges
dict for {edge names} $edge_pins {
  if {![llength $names]} {
    continue
  }
  puts "pins: [llength $names] more on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:*
  foreach name $names {
    dict set pin_bounds $name [list $edge -1e9 1e9]
  }
}

# Pins of release 1.2
# Chip integration routes to the pins of release 1.2, so each pin stands
# where that release placed it. pin_placement.tcl places them all, written by
# scripts/pin_placement.py from that layout, and place_pins then finds none
# left to move. The edges and spans above still bound them: a port without a
# place, or a pin off its edge or outside its span, stops the flow.
# PIN_PLACEMENT_FILE names another list, for the check's self-test.
if {[info exists ::env(PIN_PLACEMENT_FILE)]} {
  set pin_file $::env(PIN_PLACEMENT_FILE)
} else {
  set pin_file [file join [file dirname [info script]] pin_placement.tcl]
}
source $pin_file
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed 0
dict for {name bound} $pin_bounds {
  lassign $bound edge low high
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 913 "port $name has no place in [file tail $pin_file]"
  }
  foreach box $boxes {
    set sides [dict create \
      left [expr {[$box xMin] == [lindex $die_box 0]}] \
      bottom [expr {[$box yMin] == [lindex $die_box 1]}] \
      right [expr {[$box xMax] == [lindex $die_box 2]}] \
      top [expr {[$box yMax] == [lindex $die_box 3]}]]
    if {![dict get $sides $edge]} {
      utl::error FLW 914 "pin $name is not on the $edge edge"
    }
    if {$edge in {left right}} {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {$along < $low || $along > $high} {
      utl::error FLW 915 "pin $name at [format %.2f $along] um is outside its span from $low to $high um"
    }
  }
  incr placed
}
puts "pins: $placed pins placed as in release 1.2, each on its edge and in its span"
