# Clock trees and post-tree repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] place_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Clone clock inverters next to their loads
repair_clock_inverters

# Aim the leaves at the clock slew limit
# Sign-off allows 150 ps at register clock pins at the typical corner, and a
# clkbuf edge at the slow corner is about 1.6 times its typical one. The tree
# builder aims at four fifths of this limit.
set_max_transition -clock_path 0.25 [all_clocks]

# Build the clk and axi_clk trees
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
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
set block [ord::get_db_block]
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
repair_timing_helper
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
