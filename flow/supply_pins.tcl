# Supply pins on the ring

set block [ord::get_db_block]
set core [$block getCoreArea]
set met4 [[ord::get_db_tech] findLayer met4]
set met5 [[ord::get_db_tech] findLayer met5]
set spacing [$met5 getSpacing]
set grid [[ord::get_db_tech] getManufacturingGrid]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}

# Find the free lengths of a ring side on met5
# The other nets' met5 straps and ring wires cross each side, so the met5 that
# covers it is cut into pieces between them.
proc free_spans {bottom top obstacles minimum} {
  set spans {}
  foreach obstacle [lsort -integer -index 0 $obstacles] {
    lassign $obstacle low high
    if {$low - $bottom >= $minimum} {
      lappend spans [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$top - $bottom >= $minimum} {
    lappend spans [list $bottom $top]
  }
  return $spans
}

# Cover the east and west ring sides with met5
foreach net $supply_nets {
  set sides {}
  set crossings {}
  set stitch_via ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $met4
            || ([$box xMin] < [$core xMax] && [$box xMax] > [$core xMin])} {
          continue
        }
        lappend crossings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set height [expr {[[$via getBBox] yMax] - [[$via getBBox] yMin]}]
        if {$stitch_via eq "" || $height < $via_height} {
          set stitch_via $via
          set via_height $height
        }
      } elseif {[$box getTechLayer] eq $met4 && [$box getWireShapeType] eq "RING"
                && ([$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax])} {
        lappend sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $sides] != 2 || $stitch_via eq ""} {
    utl::error FLW 942 "[$net getName] has [llength $sides] met4 ring sides outside the core"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set pieces 0
  foreach side $sides {
    lassign $side left bottom right top
    set obstacles {}
    foreach other $supply_nets {
      if {$other eq $net} {
        continue
      }
      foreach wire [$other getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $met5
              && [$box xMin] < $right && [$box xMax] > $left} {
            lappend obstacles [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
          }
        }
      }
    }

    foreach span [free_spans $bottom $top $obstacles [expr {$right - $left}]] {
      lassign $span low high
      odb::dbSBox_create $swire $met5 $left $low $right $high RING
      incr pieces

      # Add vias down to the met4 side where the straps have none
      set via_box [$stitch_via getBBox]
      set step [expr {$via_height + 2 * $spacing}]
      for {set y [expr {$low + $spacing}]} {$y + $via_height <= $high - $spacing} {incr y $step} {
        set y [expr {$y - $y % $grid}]
        set clear 1
        foreach crossing $crossings {
          lassign $crossing x0 y0 x1 y1
          if {$x0 < $right && $x1 > $left && $y0 < $y + $via_height + $spacing && $y1 > $y - $spacing} {
            set clear 0
          }
        }
        if {$clear} {
          set origin_x [expr {($left + $right - [$via_box xMax] - [$via_box xMin]) / 2}]
          set origin_y [expr {$y - [$via_box yMin]}]
          odb::dbSBox_create $swire $stitch_via $origin_x $origin_y RING
          lappend crossings [list $left $y $right [expr {$y + $via_height}]]
        }
      }
    }
  }
  puts "supply pins: [$net getName] gets $pieces met5 pieces over its east and west ring sides"
}

# Make the ring's met5 the supply pins
# Only the ring's met5 on the four sides carries pins, so that the grid is fed
# from the block edge and not from every strap.
foreach net $supply_nets {
  set ring {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box getWireShapeType] eq "RING"} {
        lappend ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set edges {}
  foreach shape $ring {
    lassign $shape left bottom right top
    if {$top <= [$core yMin]} {
      dict incr edges south
    } elseif {$bottom >= [$core yMax]} {
      dict incr edges north
    } elseif {$right <= [$core xMin]} {
      dict incr edges west
    } elseif {$left >= [$core xMax]} {
      dict incr edges east
    }
  }
  if {[dict size $edges] != 4} {
    utl::error FLW 941 "[$net getName] has met5 ring wires on [dict keys $edges] only"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape $ring {
      odb::dbBox_create $pin $met5 {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
  puts "supply pins: [$net getName] on [llength $ring] met5 ring shapes ($edges)"
}
