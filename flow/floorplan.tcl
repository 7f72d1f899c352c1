# SRAM placement and gap blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.46

# Find the hit banks
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_bank_([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 901 "SRAM [$inst getName] has no bank index in its name"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 902 "expected 8 instances of $sram_master, found [dict size $banks]"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Columns by layer, layer 0 at the west
# The columns start 200 um in from the west edge on whole sites, and each gap
# is 60 um rounded up to a whole number of sites. The west band needs little
# room, since the track input logic sits in the channel, while every south-edge
# port routes north through the east band. Centred columns left the west band
# empty and overflowed the east band beside u_bank_7.
set core_right [expr {[$core xMax] / double($dbu)}]
set column_pitch [expr {ceil(($sram_width + 60.0) / $site_width) * $site_width}]
set west_band 200.0
set first_column [expr {$core_left + round($west_band / $site_width) * $site_width}]
set column_x {}
for {set layer 0} {$layer < 4} {incr layer} {
  lappend column_x [expr {$first_column + $layer * $column_pitch}]
}

# Rows 200 um in from the south and north core edges
# The SRAM pins route cleanly when the macro's top edge lies 0.8 um above a
# multiple of 6.9 um, so both rows are snapped to that grid.
set edge_band 200.0
set top_grid 6.9
set top_offset 0.8
set south_top [expr {$core_bottom + $edge_band + $sram_height}]
set south_top [expr {round(($south_top - $top_offset) / $top_grid) * $top_grid + $top_offset}]
set north_top [expr {$core_top - $edge_band}]
set north_top [expr {round(($north_top - $top_offset) / $top_grid) * $top_grid + $top_offset}]
set row_bottom [dict create \
  0 [expr {$north_top - $sram_height}] \
  1 [expr {$south_top - $sram_height}]]

# Bank 0 is mirrored so that both read ports face the central channel.
set row_orient [dict create 0 MX 1 R0]

# Place each bank
dict for {index inst} $banks {
  set layer [expr {$index / 2}]
  set bank [expr {$index % 2}]
  set x [format %.3f [lindex $column_x $layer]]
  set y [format %.3f [dict get $row_bottom $bank]]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $row_orient $bank] -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] layer $layer bank $bank at ($x, $y) [dict get $row_orient $bank]"
}

# Block the gaps between columns
# The far quarter of each gap, next to the write face and the read-address
# pins addr1[7:1], stays open for the write path and the read-address buffers.
set open_length 100.0
for {set layer 0} {$layer < 3} {incr layer} {
  set gap_left [expr {[lindex $column_x $layer] + $sram_width}]
  set gap_right [lindex $column_x [expr {$layer + 1}]]
  foreach bank {0 1} {
    set bottom [dict get $row_bottom $bank]
    set top [expr {$bottom + $sram_height}]
    if {$bank == 0} {
      set top [expr {$top - $open_length}]
    } else {
      set bottom [expr {$bottom + $open_length}]
    }
    create_blockage -region [list $gap_left $bottom $gap_right $top] -soft
  }
}
puts "floorplan: [llength [$block getBlockages]] placement blockages"

# Keep the channel mouths clear
# Global routing overflowed beside the channel-side corners of the macros east
# of each column, where the read-address wires leave the gap and turn along
# the channel. A soft blockage 40 um to each side of the corner and 60 um above
# and below it leaves the wires room there.
set mouth_width 40.0
set mouth_reach 60.0
foreach x $column_x {
  set corner_x [expr {$x + $sram_width}]
  foreach bank {0 1} {
    if {$bank == 0} {
      set corner_y [dict get $row_bottom 0]
    } else {
      set corner_y [expr {[dict get $row_bottom 1] + $sram_height}]
    }
    create_blockage -soft -region [list [expr {$corner_x - $mouth_width}] [expr {$corner_y - $mouth_reach}] \
      [expr {$corner_x + $mouth_width}] [expr {$corner_y + $mouth_reach}]]
  }
}
puts "floorplan: [llength [$block getBlockages]] placement blockages with the channel mouths"
