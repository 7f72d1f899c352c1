# Spare cells

# Clusters of spare gates and one spare flip-flop stand on a square grid
# over the core, so that a metal-only fix finds each kind close to any cell
# of the design. A grid point that falls on a macro moves to the nearest
# free edge of it. Every input is tied through the cluster's own tie cell
# and every output is left open. The gates and ties are kept from repair by
# dont_touch at once. The flip-flop hangs on the clk port net, so that the
# tree builder takes it as a sink of the ungated tree, and is kept only
# once the tree is built, since the tree builder stops on a kept sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_pitch 200.0
set spare_gap 0.92
set spare_kinds {
  inv   sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  xor2  sky130_fd_sc_hd__xor2_2
  mux2  sky130_fd_sc_hd__mux2_2
  buf   sky130_fd_sc_hd__buf_2
  flop  sky130_fd_sc_hd__sdfrtp_1
}
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

# Inputs held high
# The flip-flop's reset is held inactive, so that it clocks in its tied D.
set high_pins {RESET_B}

# Find the clock net of the ungated tree
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 960 "the clk port has no net"
}

# Collect the boxes that clusters keep out of
# These are the macros with their keep-out and the port register regions,
# which take no other cells.
set keepout 10.0
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list \
      [expr {[$box xMin] / double($dbu) - $keepout}] [expr {[$box yMin] / double($dbu) - $keepout}] \
      [expr {[$box xMax] / double($dbu) + $keepout}] [expr {[$box yMax] / double($dbu) + $keepout}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc blocked {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Lay out the grid points
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
# Size the cluster as two rows
# Two rows of about 23 um fit the 40 um of rows left in the gaps between
# macro columns, where the write path and read-address buffers stand.
set cluster_masters [list $tie_master]
foreach {kind master_name} $spare_kinds {
  lappend cluster_masters [[ord::get_db] findMaster $master_name]
}
set total_width 0.0
foreach master $cluster_masters {
  set total_width [expr {$total_width + [$master getWidth] / double($dbu) + $spare_gap}]
}
set row_width 0.0
set split 0
foreach master $cluster_masters {
  if {$row_width >= $total_width / 2.0} {
    break
  }
  set row_width [expr {$row_width + [$master getWidth] / double($dbu) + $spare_gap}]
  incr split
}
set cluster_width [expr {max($row_width, $total_width - $row_width)}]
set cluster_height [expr {2 * 2.72}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]

    # Move a point off a blocked box to the nearest free place beside it
    foreach box $blocked_boxes {
      lassign $box x0 y0 x1 y1
      if {![blocked $x [expr {$y - $cluster_height / 2.0}] [expr {$x + $cluster_width}] [expr {$y + $cluster_height / 2.0}] [list $box]]} {
        continue
      }
      set best ""
      set half [expr {$cluster_height / 2.0}]
      foreach candidate [list [list [expr {$x0 - $cluster_width}] $y] [list $x1 $y] \
          [list $x [expr {$y0 - $half - 0.5}]] [list $x [expr {$y1 + $half + 0.5}]]] {
        lassign $candidate cx cy
        if {$cx < $core_x0 || $cx + $cluster_width > $core_x1 || $cy - $half < $core_y0 || $cy + $half > $core_y1} {
          continue
        }
        if {[blocked $cx [expr {$cy - $half}] [expr {$cx + $cluster_width}] [expr {$cy + $half}] $blocked_boxes]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best eq ""} {
        utl::error FLW 961 "grid point ($x, $y) has no free place to move to"
      }
      lassign $best distance x y
      break
    }
    lappend points [list $column $row $x $y]
  }
}

# Drop the points that no cell of the design is near
# A cluster serves only the cells within reach of it, and a spare flip-flop
# far from every register would stretch the clock tree for nothing.
set reach 150.0
set served [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set inst_x [expr {$inst_x / double($dbu)}]
  set inst_y [expr {$inst_y / double($dbu)}]
  dict lappend served [expr {int(($inst_x - $core_x0) / $reach)}],[expr {int(($inst_y - $core_y0) / $reach)}] \
    [list $inst_x $inst_y]
}
set kept_points {}
foreach point $points {
  lassign $point column row x y
  set bucket_x [expr {int(($x - $core_x0) / $reach)}]
  set bucket_y [expr {int(($y - $core_y0) / $reach)}]
  set near 0
  for {set dx -1} {$dx <= 1 && !$near} {incr dx} {
    for {set dy -1} {$dy <= 1 && !$near} {incr dy} {
      set key [expr {$bucket_x + $dx}],[expr {$bucket_y + $dy}]
      if {![dict exists $served $key]} {
        continue
      }
      foreach location [dict get $served $key] {
        if {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) <= $reach} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    lappend kept_points $point
  }
}
puts "spares: [llength $kept_points] of [llength $points] grid points have a cell within $reach um"
set points $kept_points

# Create the clusters
set count 0
set area 0.0
foreach point $points {
  lassign $point column row x y
  set prefix [format "spare_%02d_%02d" $column $row]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set placed [list $tie]
  foreach {kind master_name} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "OUTPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getName] in $high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend placed $inst
  }

  # Place the cluster in two rows, left to right
  set start_x [expr {round($x / 0.46) * 0.46}]
  set row_y [expr {$core_y0 + round(($y - $cluster_height / 2.0 - $core_y0) / 2.72) * 2.72}]
  set site_x $start_x
  set index 0
  foreach inst $placed {
    if {$index == $split} {
      set site_x $start_x
      set row_y [expr {$row_y + 2.72}]
    }
    incr index
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set site_x [expr {$site_x + $width + $spare_gap}]
    set area [expr {$area + $width * [[$inst getMaster] getHeight] / double($dbu)}]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  set_dont_touch [get_nets [list [$low getName] [$high getName]]]
  incr count
}
global_connect
puts [format "spares: %d clusters of %d cells on a %d by %d grid, %.0f um2" \
  $count [expr {[llength $spare_kinds] / 2 + 1}] $columns $rows $area]
