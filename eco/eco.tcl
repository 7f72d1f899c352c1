# Hold and transition ECO

set report_dir $::env(ECO_REPORT_DIR)
set report_file $report_dir/karst_roi_eco.rpt
file delete $report_file

# Set the repair margins
# On the base layout the router read hold at most 26 ps more optimistic than
# sign-off, over the endpoints that sign-off gave under 0.2 ns of hold slack
# at the fast corner. On the SRAM address pins it read slews up to 17% below
# sign-off's. Hold is therefore repaired to at least 30 ps and slew to 20%
# under the limit. The router read setup lower than sign-off on every path
# within 0.2 ns of the worst, so the layout flow's 50 ps is the least setup
# that any repair may leave.
set hold_margin 0.03
set slew_margin 20
set setup_margin 0.05

# Carry the router's hold offset into the hold floor
# Hold is repaired to the base's worst hold slack, so that the ECO gives none
# of it away. That floor is in the router's terms, and on a path that the
# router read 11 ps more optimistic than sign-off, release 1.0's ECO came out
# 6 ps under the base at sign-off. The floor is therefore raised by the 26 ps
# that the router read hold more optimistic than sign-off at most, which
# keeps sign-off's worst ECO hold slack at or above the base's.
set hold_offset 0.026

# Write a line to the log and the stage report
proc note {text} {
  puts "eco: [string trimleft $text \n]"
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

source [file join [file dirname [info script]] timing_procs.tcl]

# Count the violations in a routing report
proc drc_count {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $count
}

# Return a row of timing and design rule figures for each corner
proc timing_rows {label} {
  set rows {}
  foreach corner {slow fast} {
    lappend rows [format "%-7s %-5s %+8.3f %+8.3f %7d %7d %7d %7d %7d" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min] \
      [llength [hold_ends $corner 0.0]] [llength [hold_ends $corner $::hold_margin]] \
      [llength [rule_pins max_slew $corner 0.0]] [llength [rule_pins max_slew $corner [expr {$::slew_margin / 100.0}]]] \
      [llength [rule_pins max_capacitance $corner 0.0]]]
  }
  return $rows
}

# Note the hold endpoints under a slack by class at both corners
proc note_hold_classes {limit} {
  foreach corner {slow fast} {
    set classes [dict create]
    foreach end [hold_ends $corner $limit] {
      dict lappend classes [hold_class $end] [lindex $end 1]
    }
    dict for {class slacks} $classes {
      note [format "  %-5s %-26s %5d  worst %+.3f" $corner $class [llength $slacks] [lindex $slacks 0]]
    }
    if {[dict size $classes] == 0} {
      note "  $corner none"
    }
  }
}

set timing_head [format "%-7s %-5s %8s %8s %7s %7s %7s %7s %7s" Layout Corner Setup Hold \
  "Hold<0" "<margin" Slew "<margin" Cap]

# Read the base database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
note "Base database: $::env(ECO_BASE_DB)"
note "Constraints: [file tail $::env(ECO_SDC)], hold margin $hold_margin ns, hold offset $hold_offset ns, slew margin $slew_margin%, setup margin $setup_margin ns"

# Time the base on its extracted wires
extract_corners $report_dir karst_roi_base
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# List what the targets and margins call for
note "\nBase against the ECO targets, router timing, ns and pin counts"
note $timing_head
set base_rows [timing_rows base]
set base_hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
foreach row $base_rows {
  note $row
}
note "\nHold endpoints under the margin by class"
note_hold_classes $hold_margin
note "\nPins over the slew limit, slow corner"
foreach entry [rule_pins max_slew slow 0.0] {
  note [format "  %-60s %.3f of %.3f" {*}$entry]
}
note "\nPins over the capacitance limit, slow corner"
foreach entry [rule_pins max_capacitance slow 0.0] {
  note [format "  %-60s %.4f of %.4f" {*}$entry]
}

# Freeze the clock nets, macros and pins
# Clock nets are found by their signal type and, to be sure, by the register
# clock pins. The database has no FIXED status: FIRM is written as FIXED.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  set db_net [$block findNet [get_full_name $net]]
  if {![$db_net isDoNotTouch]} {
    $db_net setDoNotTouch 1
    incr clock_nets
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    incr macros
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
note "\nFrozen: $clock_nets clock nets, $macros macros, [llength [$block getBTerms]] pins"

# Remove metal fill, fill and decap cells
# The decap and fill cells are put back where no new cell stands, so that
# they keep their names and places, and only the gaps around the new cells
# are filled again.
set metal_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr metal_fill
}
proc remove_fill_cells {} {
  set ::fill_cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match sky130_fd_sc_hd__decap_* [$master getName]] || [string match sky130_fd_sc_hd__fill_* [$master getName]]} {
      lappend ::fill_cells [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master getWidth]]
      if {[lsearch -exact -index 0 $::fill_masters [$master getName]] < 0} {
        lappend ::fill_masters [list [$master getName] [$master getWidth]]
      }
      odb::dbInst_destroy $inst
    }
  }
}
set fill_masters {}
remove_fill_cells
note "Removed $metal_fill metal fill shapes and [llength $fill_cells] decap and fill cells"

# Record the base cells
# Spare cells stay out of the counts, and are kept from every repair.
set base_cells [dict create]
set spare_cells [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  if {[string match spare_* [$inst getName]]} {
    dict set spare_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    $inst setDoNotTouch 1
  } elseif {![$master isBlock] && ![string match sky130_fd_sc_hd__tapvpwrvgnd_* [$master getName]]} {
    incr logic_cells
  }
}
note "Spare cells: [dict size $spare_cells], kept from repair"

# Open an incremental global route
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repair slew and capacitance
repair_design -slew_margin $slew_margin

# Win back the setup that slew repair took
# Slew repair buffers without regard to timing, so setup repair then takes
# every path back to the setup margin, the least that sign-off may see. The
# base keeps setup margin in the fast grade for the hold and slew fixes of
# this stage, which may spend it down to that floor but no further. The
# logic and pins stay as they are.
set setup_floor $setup_margin
note [format "\nSetup repaired to %.3f ns" $setup_floor]
repair_timing -setup -setup_margin $setup_floor -skip_cell_moves -skip_pin_swap -skip_remap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# Repair hold
# Slew repair speeds up some paths that hold buffers or slow edges held back.
# Hold repair takes them back to the base's worst hold slack with the offset,
# or to the margin if that is more. Ends that already meet it get no padding.
set hold_floor [expr {max($hold_margin, $base_hold + $hold_offset)}]
note [format "\nHold endpoints under %.3f ns after slew repair, by class" $hold_floor]
note_hold_classes $hold_floor
repair_timing -hold -hold_margin $hold_floor -setup_margin $setup_floor \
  -skip_cell_moves -hold_missed_only

# Place and route the changes of one round
# The unchanged cells are locked, so the legalizer moves only the cells that
# the round's repair added or resized, and no more than 20 um where it can.
# The base's fill and decap cells are then put back where no changed or
# moved cell stands, so that they keep their names and places, and only the
# nets whose pins changed or moved are unwired and routed again.
set max_displacement 20
set worst_new_move 0.0
set resized_names [dict create]
set drc_report $report_dir/karst_roi_eco_route_drc.rpt
proc route_round {round reference} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]

  # Sort the cells into new, resized and unchanged
  set new_cells {}
  set resized_cells {}
  set kept_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name]} {
      lappend new_cells $inst
    } elseif {[lindex [dict get $reference $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept_cells $inst
    }
  }

  foreach inst $resized_cells {
    dict set ::resized_names [$inst getName] 1
  }

  # Legalize the new and resized cells only
  set repair_location [dict create]
  foreach inst $new_cells {
    dict set repair_location [$inst getName] [$inst getLocation]
  }
  foreach inst $kept_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement $::max_displacement
  foreach inst $kept_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Measure the new cells' displacement and find the cells that moved
  set moved_cells {}
  foreach inst $new_cells {
    lassign [dict get $repair_location [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set ::worst_new_move [expr {max($::worst_new_move, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
  }
  foreach inst [concat $resized_cells $kept_cells] {
    lassign [dict get $reference [$inst getName]] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved_cells $inst
    }
  }
  ::note "Round $round: legalized [llength $new_cells] new and [llength $resized_cells] resized cells, [llength $moved_cells] other cells moved"

  # Put the base's fill and decap cells back where they fit
  # The tie cells' padding is dropped first, because it keeps logic cells
  # away and the base's fill and decap cells were placed beside the tie cells.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  set taken [dict create]
  foreach inst [concat $new_cells $resized_cells $moved_cells] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $::fill_cells {
    lassign $entry name master x y orient width
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span left right
        if {$left < $x + $width && $right > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }

  # Fill the remaining gaps with the same cells, widest first
  set fill_names [lmap entry [lsort -integer -decreasing -index 1 $::fill_masters] {lindex $entry 0}]
  filler_placement -prefix ECO_FILL_${round}_ $fill_names
  global_connect
  check_placement -verbose
  ::note "Round $round: put back $restored of [llength $::fill_cells] decap and fill cells"

  # Unwire the nets whose pins changed or moved
  set touched [dict create]
  foreach inst [concat $new_cells $resized_cells $moved_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set touched_clocks 0
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
      incr touched_clocks
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  ::note "Round $round: rerouting [dict size $touched] touched nets, $touched_clocks of them clock nets"

  # Reroute the touched nets
  global_route -end_incremental
  detailed_route -output_drc $::drc_report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  set drc_violations [::drc_count $::drc_report]

  # Check antennas, and repair and route again where the rerouted nets break them
  set antenna_report $::report_dir/karst_roi_eco_antennas.rpt
  set antenna_violations [check_antennas -report_file $antenna_report]
  for {set pass 1} {$antenna_violations > 0 && $pass <= 3} {incr pass} {
    ::note "Round $round: antenna pass $pass, $antenna_violations violations"
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $::drc_report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
    set drc_violations [::drc_count $::drc_report]
    set antenna_violations [check_antennas -report_file $antenna_report]
  }
  check_placement -verbose
  ::note "Round $round: $drc_violations violations after detailed routing, $antenna_violations antenna violations"

  # Stop on a faulty route, which extraction can't read
  if {$drc_violations > 0 || $antenna_violations > 0} {
    ::note "\nECO FAIL: $drc_violations routing and $antenna_violations antenna violations, see [file tail $::drc_report]"
    error "eco: routing violations"
  }
}

# Record the cells as they stand before a round
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

route_round 1 $base_cells
extract_corners $report_dir karst_roi_eco

# Repair what the rerouted wires broke
# A rerouted net can detour around a full gap between the macro columns, so
# that a wire estimated at 400 um comes out at 2 mm and slews past the
# limit. While a pin is within the slew margin of its limit, up to two more
# rounds repair slew and capacitance on the extracted wires, take hold back
# to its floor, and place and route what they changed.
for {set round 2} {$round <= 3} {incr round} {
  set slew_pins [rule_pins max_slew slow [expr {$slew_margin / 100.0}]]
  set capacitance_pins [rule_pins max_capacitance slow 0.0]
  if {![llength $slew_pins] && ![llength $capacitance_pins]} {
    break
  }
  note "\nRound $round: [llength $slew_pins] pins within $slew_margin% of the slew limit or over it and [llength $capacitance_pins] over the capacitance limit on the extracted wires"
  foreach entry [lrange $slew_pins 0 19] {
    note [format "  %-60s %.3f of %.3f" {*}$entry]
  }
  set reference [cell_places]
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  remove_fill_cells
  foreach name [dict keys $reference] {
    if {[$block findInst $name] eq "NULL"} {
      dict unset reference $name
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -hold -hold_margin $hold_floor -setup_margin $setup_floor \
    -skip_cell_moves -hold_missed_only
  route_round $round $reference
  extract_corners $report_dir karst_roi_eco
}

# Sort the cells against the base
set resized_cells {}
set moved_cells {}
# The repair may shift a neighbour a few sites to make room for a larger
# cell. Such a cell counts as moved, and fails only beyond the legalizer's
# bound.
set kept_moved 0
set kept_far 0
set worst_move $worst_new_move
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $entry master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    lappend moved_cells $inst
    set worst_move [expr {max($worst_move, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    if {$master eq [[$inst getMaster] getName] && ![dict exists $resized_names $name]} {
      set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
      incr kept_moved
      if {$distance > $max_displacement} {
        incr kept_far
      }
      note [format "  %s moved %.2f um without a change" $name $distance]
    }
  }
}
set removed_cells 0
dict for {name entry} $base_cells {
  if {[$block findInst $name] eq "NULL" && ![regexp {__(decap|fill)_} [lindex $entry 0]]} {
    incr removed_cells
  }
}
note "Against the base: [llength $resized_cells] resized, [llength $moved_cells] moved, worst displacement [format %.2f $worst_move] um"

# Report the ECO's timing on its extracted wires
note "\nBase and ECO, router timing on extracted wires, ns and pin counts"
note $timing_head
foreach row [concat $base_rows [timing_rows eco]] {
  note $row
}

# Count the changes against the limits
set added {}
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(decap|fill|tapvpwrvgnd)_} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {![dict exists $base_cells [$inst getName]]} {
    lappend added $inst
  }
}
set changed_share [expr {100.0 * ([llength $added] + [llength $resized_cells]) / $logic_cells}]
set moved_share [expr {100.0 * [llength $moved_cells] / $logic_cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
note "\nChanges against the limits"
note [format "  added %d, resized %d, removed %d: %.2f%% of %d cells (limit 3%%)" \
  [llength $added] [llength $resized_cells] $removed_cells $changed_share $logic_cells]
note [format "  existing cells moved %d, %d of them unchanged: %.2f%% (limit 2%%), worst displacement %.2f um" \
  [llength $moved_cells] $kept_moved $moved_share $worst_move]
note [format "  hold buffers %.0f um2 of %.0f um2 cell area: %.2f%% (limit 8%%)" $hold_area $cell_area $hold_share]

# Check that every spare cell stands as it did
set changed_spares 0
dict for {name entry} $spare_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
    incr changed_spares
  }
}
note [format "  spare cells %d, %d unchanged in master and place, left out of the counts above" \
  [dict size $spare_cells] [expr {[dict size $spare_cells] - $changed_spares}]]

# List every changed cell
set channel [open $report_dir/karst_roi_eco_changes.rpt w]
puts $channel [format "%-8s %-48s %-34s %s" Change Cell Master "Location um"]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "%-8s %-48s %-34s %.2f %.2f" added [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst $resized_cells {
  lassign [$inst getLocation] x y
  set old [lindex [dict get $base_cells [$inst getName]] 0]
  puts $channel [format "%-8s %-48s %-34s %.2f %.2f" resized [$inst getName] "$old > [[$inst getMaster] getName]" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst $moved_cells {
  lassign [$inst getLocation] x y
  lassign [lrange [dict get $base_cells [$inst getName]] 1 2] base_x base_y
  puts $channel [format "%-8s %-48s %-34s %.2f %.2f from %.2f %.2f" moved [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$base_x / double($dbu)}] [expr {$base_y / double($dbu)}]]
}
close $channel

# Judge the result
set failures {}
if {$changed_share > 3.0} {
  lappend failures "added and resized cells over 3%"
}
if {$moved_share > 2.0} {
  lappend failures "moved cells over 2%"
}
if {$hold_share >= 8.0} {
  lappend failures "hold buffers at 8% of cell area or more"
}
if {$worst_move > $max_displacement} {
  lappend failures "displacement over $max_displacement um"
}
if {$kept_far > 0} {
  lappend failures "$kept_far unchanged cells moved over $max_displacement um"
}
if {$removed_cells > 0} {
  lappend failures "$removed_cells base cells removed"
}
if {$changed_spares > 0} {
  lappend failures "$changed_spares spare cells changed or moved"
}
foreach corner {slow fast} {
  if {[worst_slack $corner max] < 0.0} {
    lappend failures "setup missed at the $corner corner"
  }
  if {[worst_slack $corner min] < 0.0} {
    lappend failures "hold missed at the $corner corner"
  }
  if {[llength [rule_pins max_slew $corner 0.0]] > 0} {
    lappend failures "slew over the limit at the $corner corner"
  }
  if {[llength [rule_pins max_capacitance $corner 0.0]] > 0} {
    lappend failures "capacitance over the limit at the $corner corner"
  }
}

# Write the routed ECO database for the flow's fill and GDS steps
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

if {[llength $failures] > 0} {
  note "\nECO FAIL: [join $failures {, }]"
  error "eco: [join $failures {, }]"
}
note "\nECO PASS"
