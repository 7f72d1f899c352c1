# Clock trees and post-tree repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] place_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Clone clock inverters next to their loads
repair_clock_inverters

# Place each clock gate at the centre of its registers
# Placement leaves a gate near its enable logic, which can be far from the
# group. The gate is moved to the mean place of the registers that it drives
# and legalized, so that the leaves below it serve its group from the middle.
set block [ord::get_db_block]
set moves {}
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match *dlclkp* [$master getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 963 "clock gate [$gate getName] drives no register"
  }
  set box [$gate getBBox]
  set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  lappend moves [expr {hypot($x - [$box xMin], $y - [$box yMin]) / [$block getDbUnitsPerMicron]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
puts [format "clock tree: %d clock gates moved to their registers, by %.0f um on average and %.0f um at most" \
  [llength $moves] [expr {[tcl::mathop::+ 0.0 {*}$moves] / max(1, [llength $moves])}] [tcl::mathfunc::max 0.0 {*}$moves]]

# Aim the leaves at the clock slew limit
# Sign-off allows 150 ps at register clock pins at the typical corner, and a
# clkbuf edge at the slow corner is about 1.6 times its typical one. The tree
# builder aims at four fifths of this limit.
set leaf_slew 0.25
set_max_transition -clock_path $leaf_slew [all_clocks]

# Find the south macro row and its gaps
set row_bottom ""
set spans {}
set row_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] > [[$block getDieArea] yMax] / 2} {
    continue
  }
  set row_top [expr {max($row_top, [$box yMax])}]
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
    set row_bottom [$box yMin]
  }
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 $spans]

# Keep the tree's cells out of the gap that the trunk climbs
# The clk trunk climbs the gap between the south macros nearest the pin. The
# tree builder can put the buffers that join its top branches into that gap,
# and their nets then crowd it on the way north, so the gap is blocked while
# the trees are built.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_gap {}
for {set i 1} {$i < [llength $spans]} {incr i} {
  set left [lindex $spans $i-1 1]
  set right [lindex $spans $i 0]
  if {$trunk_gap eq "" || abs(($left + $right) / 2 - $pin_x) < abs([lindex $trunk_gap 2] - $pin_x)} {
    set trunk_gap [list $left $right [expr {($left + $right) / 2}]]
  }
}
if {$trunk_gap eq ""} {
  utl::error FLW 968 "no gap between south macros found"
}
set gap_blockage [odb::dbBlockage_create $block [lindex $trunk_gap 0] $row_bottom [lindex $trunk_gap 1] $row_top]

# Build the clk and axi_clk trees
clock_tree_synthesis {*}$::env(CTS_ARGS)
odb::dbBlockage_destroy $gap_blockage

# Branch the clk tree at its trunk buffer
# The tree builder puts a buffer beside the pin and a second one where the
# trunk leaves the gap between the south macros, and may run the trunk on
# through single buffers towards the middle of its sinks. Those buffers are
# removed, so that the edge branches at the second buffer, as in release 1.2,
# and the integration's figures for the root path still hold. All sinks
# lose the same delay.
set trunk_net [[$block findBTerm clk] getNet]
set trunk_cells {}
while {1} {
  set loads [lmap iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match *clkbuf* [[$inst getMaster] getName]]} {
    break
  }
  if {[llength $trunk_cells] < 2} {
    lappend trunk_cells $inst
    set trunk_net [[$inst findITerm X] getNet]
    continue
  }
  set next_net [[$inst findITerm X] getNet]
  foreach iterm [$next_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  puts "clock tree: trunk buffer [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $next_net
}

# Give the trunk a buffer where the tree branches at the pin buffer
# The tree builder can join the two halves of the sinks right below the pin
# buffer. A clkbuf_16 then goes between them, so that the edge still branches
# in the gap, and every sink gains the same delay.
if {[llength $trunk_cells] == 1} {
  set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set inst [odb::dbInst_create $block $trunk_master clkbuf_trunk_clk]
  set branch_net [odb::dbNet_create $block clknet_trunk_clk]
  $branch_net setSigType CLOCK
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $branch_net
    }
  }
  [$inst findITerm A] connect $trunk_net
  [$inst findITerm X] connect $branch_net
  $inst setLocation {*}[[lindex $trunk_cells 0] getLocation]
  $inst setPlacementStatus PLACED
  global_connect
  lappend trunk_cells $inst
  set trunk_net $branch_net
  puts "clock tree: trunk buffer [$inst getName] added"
}
if {[llength $trunk_cells] != 2} {
  utl::error FLW 964 "the clk tree branches before its trunk buffer"
}

# Place a cell on the row sites nearest a point, clear of taps
proc place_on_row {block inst x y} {
  set width [[$inst getMaster] getWidth]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row $row_x]
    }
  }
  lassign $nearest distance row x
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start_x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  set y [$box yMin]
  set fixed_boxes {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other getPlacementStatus] in {FIRM LOCKED COVER} && [$other_box xMax] > $start_x - 100 * $site
        && [$other_box xMin] < $start_x + 100 * $site && [$other_box yMin] <= $y && [$other_box yMax] > $y} {
      lappend fixed_boxes [list [$other_box xMin] [$other_box xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$start_x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set clear 1
    foreach fixed $fixed_boxes {
      if {[lindex $fixed 0] < $x + $width && [lindex $fixed 1] > $x} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
}

# Put the root path where release 1.2 had it
# The pin buffer stands on the first row above the clk pin, and the trunk
# buffer 13 um above the south row where the gap nearest the pin opens into
# the channel.
set dbu [$block getDbUnitsPerMicron]
set gap_x [lindex $trunk_gap 2]
lassign $trunk_cells pin_buffer trunk_buffer
set width [[$trunk_buffer getMaster] getWidth]
place_on_row $block $pin_buffer [expr {$pin_x - $width / 2}] [[$block getCoreArea] yMin]
place_on_row $block $trunk_buffer [expr {$gap_x - $width / 2}] [expr {$row_top + round(13.0 * $dbu)}]

# Hold both buffers in place while the cells around them move aside
# The mouth of the gap lies in the keep-out at the macro corner, from which
# legalization would otherwise push the buffer far along the row.
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
lassign [$trunk_buffer getLocation] x y
puts [format "clock tree: clk branches at %s (%.0f, %.0f) um into %d loads" [$trunk_buffer getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength [$trunk_net getITerms]] - 1}]]
estimate_parasitics -placement

# Strengthen clock gates that drive registers directly
# The tree builder leaves a small group on its gate without a leaf buffer and
# sizes the gate by load. A gate whose edge is still slower than the leaf aim
# at the slow corner takes the next drive, up to sdlclkp_4.
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set upsized 0
foreach gate [$block getInsts] {
  set size [lsearch $gate_sizes [[$gate getMaster] getName]]
  if {$size < 0} {
    continue
  }
  set pin [sta::db_to_sta_pin [$gate findITerm GCLK]]
  while {[get_property $pin slew_max] > $leaf_slew && $size < [llength $gate_sizes] - 1} {
    incr size
    replace_cell [sta::db_inst_to_sta $gate] [lindex $gate_sizes $size]
    incr upsized
  }
}
puts "clock tree: $upsized clock gate sizes raised"

# Report the tree before repair
puts "clock tree: before repair"
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Keep the spare flip-flops now that the tree holds them
set spare_flops [get_cells -quiet spare_*_flop]
if {![llength $spare_flops]} {
  utl::error FLW 962 "no spare flip-flop found"
}
set_dont_touch $spare_flops
puts "clock tree: [llength $spare_flops] spare flip-flops kept"

# Legalize the tree cells
detailed_placement

# Time the ports against the trees
# The port budgets count from the mean clock arrival, which exists only once
# the trees are built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Find the mean latency of a clock's registers at the slow corner
# A sample of every tenth register clock pin is taken, and each latency is
# midway between its early and late arrival.
proc mean_latency {clock} {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  set head "($clock ^) r "
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i 10} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [lindex $pins $i]]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival found for $clock"
  }
  return [expr {$sum / $count}]
}

# Delay the axi_clk tree to meet the clk tree
# The two clocks exchange data in both directions every cycle. The axi_clk
# tree is much smaller, so a chain of clock buffers at its root brings its
# registers to the clk mean. The arrivals already hold the source latency
# that the SDC gives axi_clk for the divider in the chip's clock unit.
set axi_port_net [[$block findBTerm axi_clk] getNet]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set root_location {}
foreach iterm [$axi_port_net getITerms] {
  set root_location [[$iterm getInst] getLocation]
}
proc add_root_delay {block net master location index} {
  set name "axi_clk_delay_$index"
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set clk_mean [mean_latency clk]
set axi_mean [mean_latency axi_clk]
set gap [expr {$clk_mean - $axi_mean}]
puts [format "clock tree: clk mean %.3f ns, axi_clk mean %.3f ns, gap %.3f ns" $clk_mean $axi_mean $gap]
set stages 0
if {$gap > 0.1} {
  add_root_delay $block $axi_port_net $delay_master $root_location [incr stages]
  estimate_parasitics -placement
  set stage_delay [expr {[mean_latency axi_clk] - $axi_mean}]
  set more [expr {int(round(($gap - $stage_delay) / $stage_delay))}]
  for {set i 0} {$i < $more} {incr i} {
    add_root_delay $block $axi_port_net $delay_master $root_location [incr stages]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set axi_mean [mean_latency axi_clk]
  puts [format "clock tree: %d buffers of %.3f ns at the axi_clk root, gap now %.3f ns" \
    $stages $stage_delay [expr {$clk_mean - $axi_mean}]]
}

# Repair setup and hold at both corners
# The reset ports' nets are kept out of the repair, because rebuffering rst_n
# left the port on the test-mode reset multiplexer with no buffer between.
set reset_port_nets [get_nets {rst_n axi_rst_n}]
set_dont_touch $reset_port_nets
repair_timing_helper
unset_dont_touch $reset_port_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired trees
puts "clock tree: after repair"
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
