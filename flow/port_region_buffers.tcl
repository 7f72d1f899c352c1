# Repeaters out of the port regions

# Move the repeaters that timing-driven placement added to a port register
# region out of it
# The placer puts a repeater into the region of the register that drives it,
# so the configuration registers' repeaters filled the top rows of the AXI
# region and every branch of their nets left through its upper edge. A
# repeater is taken out of the region and set just outside the box, on the
# side that faces the core, where legalization finds it a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [$master getName]]} {
      continue
    }
    $group removeInst $inst
    lassign [$inst getLocation] x y
    if {[$box yMin] == [$core yMin]} {
      set y [expr {[$box yMax] + round(2.0 * $dbu)}]
    } elseif {[$box yMax] == [$core yMax]} {
      set y [expr {[$box yMin] - [$master getHeight] - round(2.0 * $dbu)}]
    } elseif {[$box xMin] == [$core xMin]} {
      set x [expr {[$box xMax] + round(2.0 * $dbu)}]
    } else {
      set x [expr {[$box xMin] - [$master getWidth] - round(2.0 * $dbu)}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "regions: $moved repeaters moved out of the port register regions"
