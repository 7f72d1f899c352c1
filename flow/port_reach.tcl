# Port register reach

# Pull each port register that global placement left far from one of its pins
# back along the edge, so that no pin is more than port_reach_um from a
# register that it reaches or that drives it.
# Each interface's region runs the whole stretch of its pins, and the placer
# may set a register at one end of it although a pin it reaches stands at the
# other. In run 15 the AXI read-data registers sat at the west end of the AXI
# region, 314 um from s_axi_araddr[10] at its east end, against the layout
# check's 300 um bound. The target lies 50 um under that bound, for the moves
# of legalization and repair that come after. Only the registers over the
# target move, and only along the edge, within their region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_reach_um 250.0
set port_reach_prefixes {trk_ hit_ roi_ ref_ s_axi_}

# Ports of each register
# The search is the one that chose the regions' registers: forward from each
# input through the logic to the registers that it reaches, and back from each
# output to the registers that drive it. Clock gates count; SRAMs stay.
proc port_reach_registers {block prefix} {
  set pins_of [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match "${prefix}*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
          dict lappend pins_of [$inst getName] $pin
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
  return $pins_of
}

# Farthest pin from a cell centre, in database units
proc port_reach_farthest {x y pins} {
  set farthest 0
  foreach pin $pins {
    lassign $pin px py
    set farthest [expr {max($farthest, abs($x - $px) + abs($y - $py))}]
  }
  return $farthest
}

set reach [expr {round($port_reach_um * $dbu)}]
set step [expr {round(1.0 * $dbu)}]
set pulled 0
set worst_before 0
set worst_after 0
foreach prefix $port_reach_prefixes {
  set pins_of [port_reach_registers $block $prefix]
  dict for {name pins} $pins_of {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set cx [expr {$x0 + $width / 2}]
    set cy [expr {$y0 + $height / 2}]
    set farthest [port_reach_farthest $cx $cy $pins]
    set worst_before [expr {max($worst_before, $farthest)}]
    if {$farthest <= $reach} {
      set worst_after [expr {max($worst_after, $farthest)}]
      continue
    }

    # Range along the edge: the register's region, or the core without one
    set lo_x [$core xMin]
    set hi_x [expr {[$core xMax] - $width}]
    set lo_y [$core yMin]
    set hi_y [expr {[$core yMax] - $height}]
    set along_x 1
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set lo_x [$box xMin]
      set hi_x [expr {[$box xMax] - $width}]
      set lo_y [$box yMin]
      set hi_y [expr {[$box yMax] - $height}]
      set along_x [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]}]
    }

    # The nearest place along the edge that meets the target, or else the
    # place nearest to all of its pins
    set best ""
    set best_far 0
    set best_move 0
    if {$along_x} {
      for {set x $lo_x} {$x <= $hi_x} {incr x $step} {
        set far [port_reach_farthest [expr {$x + $width / 2}] $cy $pins]
        set move [expr {abs($x - $x0)}]
        set fits [expr {$far <= $reach}]
        if {$best eq "" || ($fits && ($best_far > $reach || $move < $best_move)) || (!$fits && $best_far > $reach && $far < $best_far)} {
          set best $x
          set best_far $far
          set best_move $move
        }
      }
      $inst setLocation $best $y0
    } else {
      for {set y $lo_y} {$y <= $hi_y} {incr y $step} {
        set far [port_reach_farthest $cx [expr {$y + $height / 2}] $pins]
        set move [expr {abs($y - $y0)}]
        set fits [expr {$far <= $reach}]
        if {$best eq "" || ($fits && ($best_far > $reach || $move < $best_move)) || (!$fits && $best_far > $reach && $far < $best_far)} {
          set best $y
          set best_far $far
          set best_move $move
        }
      }
      $inst setLocation $x0 $best
    }
    set worst_after [expr {max($worst_after, $best_far)}]
    incr pulled
    puts [format "reach: %s moved %.1f um along the edge, farthest pin %.0f um, was %.0f" \
      $name [expr {$best_move / double($dbu)}] [expr {$best_far / double($dbu)}] [expr {$farthest / double($dbu)}]]
  }
}
puts [format "reach: %d port registers pulled toward their pins; farthest pin %.0f um before, %.0f um after, target %.0f um" \
  $pulled [expr {$worst_before / double($dbu)}] [expr {$worst_after / double($dbu)}] $port_reach_um]
