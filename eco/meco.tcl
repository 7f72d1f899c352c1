# Metal-only patch on the spare cells

set out_dir $::env(MECO_DIR)
set report_file $out_dir/karst_roi_meco.rpt
file delete $report_file

# Write a line to the log and the stage report
proc note {text} {
  puts "meco: [string trimleft $text \n]"
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

# Read the ECO revision and the mapping
read_db $::env(MECO_BASE_DB)
set block [ord::get_db_block]
source $::env(MECO_MAP)
note "Start: $::env(MECO_BASE_DB)"
set start_cells [llength [$block getInsts]]

# Find a cell or net of the mapping, or stop
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "meco: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "meco: no net $name"
  }
  return $net
}

# Connect a pin to a net and note the change
set touched [dict create]
set lost_pin [dict create]
set used_spares {}
proc wire_pin {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "meco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    dict set ::lost_pin [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  note [format "  %-44s %-8s %-34s -> %s" $inst_name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# Create a new net for a spare output
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "meco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Free the used spares for the edit
dict for {role name} $meco_spares {
  set inst [find_inst $name]
  if {![string match spare_* $name] || ![$inst isDoNotTouch]} {
    error "meco: $name is not a kept spare cell"
  }
  $inst setDoNotTouch 0
  lappend used_spares $inst
}
set tie_nets {}
foreach name [dict values $meco_ties] {
  set net [[[find_inst $name] findITerm LO] getNet]
  $net setDoNotTouch 0
  lappend tie_nets $net
}

# Build the flag from the drop strobe
# The strobe is entry_valid and entry_count[2] of the hit writer, or
# entry_valid and the strobe itself, or the inverted strobe through the flag
# cluster's inverter on both inputs of the AND. The flag's next state is
# (strobe or flag) unless the counters clear.
note "\nConnections"
set flag [dict get $meco_spares flop]
set flag_net [new_net u_axi_regs.hit_drop_seen_q]
set hold_n_net [new_net meco_hit_drop_seen_hold_n]
set flag_next_net [new_net meco_hit_drop_seen_next]
if {[dict exists $meco_nets strobe_n]} {
  set strobe_net [new_net meco_drop_strobe]
  wire_pin [dict get $meco_spares inv] A [find_net [dict get $meco_nets strobe_n]]
  wire_pin [dict get $meco_spares inv] Y $strobe_net
  wire_pin [dict get $meco_spares aoi21] A1 $strobe_net
  wire_pin [dict get $meco_spares aoi21] A2 $strobe_net
} else {
  wire_pin [dict get $meco_spares aoi21] A1 [find_net [dict get $meco_nets entry_valid]]
  wire_pin [dict get $meco_spares aoi21] A2 [find_net [dict get $meco_nets entry_count]]
}
wire_pin [dict get $meco_spares aoi21] B1 $flag_net
wire_pin [dict get $meco_spares aoi21] Y $hold_n_net
wire_pin [dict get $meco_spares nor2] A [find_net [dict get $meco_nets clear]]
wire_pin [dict get $meco_spares nor2] B $hold_n_net
wire_pin [dict get $meco_spares nor2] Y $flag_next_net
wire_pin $flag D $flag_next_net
wire_pin $flag Q $flag_net

# Put the flag into its scan hop
wire_pin $flag SCD [find_net [dict get $meco_nets scan_in]]
wire_pin $flag SCE [find_net [dict get $meco_nets scan_enable]]
wire_pin [dict get $meco_scan_hop before] SCD $flag_net

# Read the flag at STATUS[1]
# The term is group 0, address bits 3:2 at 2 and the flag. The read data of
# bit 1 is 0 at STATUS, so the term is ORed into the read data ahead of the
# fire mux, which passes it in a read fire only. The OR takes the load pin of
# the read data net that the mapping chose, so the net keeps its driver, and
# the buffers behind that pin delay the term as they delay the read data.
set group_net [new_net meco_status_group]
set word_flag_n_net [new_net meco_status_word_flag_n]
set status_net [new_net meco_status_flag]
set read_n_net [new_net meco_read_data_1_n]
set read_net [new_net meco_read_data_1]
wire_pin [dict get $meco_spares read_nor2] A [find_net [dict get $meco_nets address_2]]
wire_pin [dict get $meco_spares read_nor2] B [find_net [dict get $meco_nets group_not_zero]]
wire_pin [dict get $meco_spares read_nor2] Y $group_net
wire_pin [dict get $meco_spares read_nand2] A [find_net [dict get $meco_nets address_3]]
# The flag passes its cluster's buffer where the read cluster lies too far for its own drive
if {[dict exists $meco_spares flag_buf]} {
  set flag_read_net [new_net meco_hit_drop_seen_read]
  wire_pin [dict get $meco_spares flag_buf] A $flag_net
  wire_pin [dict get $meco_spares flag_buf] X $flag_read_net
  wire_pin [dict get $meco_spares read_nand2] B $flag_read_net
} else {
  wire_pin [dict get $meco_spares read_nand2] B $flag_net
}
wire_pin [dict get $meco_spares read_nand2] Y $word_flag_n_net
# The mux's A1 stays on the cluster's tie, so it passes the group decode
# while address bit 3 and the flag are both high, and 0 otherwise.
wire_pin [dict get $meco_spares read_mux2] S $word_flag_n_net
wire_pin [dict get $meco_spares read_mux2] A0 $group_net
wire_pin [dict get $meco_spares read_mux2] X $status_net
set delayed_net $status_net
set number 1
while {[dict exists $meco_spares delay_$number]} {
  set next_net [new_net meco_status_delay_$number]
  wire_pin [dict get $meco_spares delay_$number] A $delayed_net
  wire_pin [dict get $meco_spares delay_$number] X $next_net
  set delayed_net $next_net
  incr number
}
wire_pin [dict get $meco_spares read_aoi21] A1 $delayed_net
wire_pin [dict get $meco_spares read_aoi21] A2 $delayed_net
wire_pin [dict get $meco_spares read_aoi21] B1 [find_net [dict get $meco_nets read_data]]
wire_pin [dict get $meco_spares read_aoi21] Y $read_n_net
wire_pin [dict get $meco_spares read_inv] A $read_n_net
wire_pin [dict get $meco_spares read_inv] Y $read_net
wire_pin $meco_read_load $meco_read_load_pin $read_net

# Keep the used spares and the ties again
foreach inst $used_spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
note "\nUsed spares: [join [lmap inst $used_spares {$inst getName}] {, }]"

# Return the first held layer that a wire uses, or nothing
set shape [odb::dbShape]
proc held_layer {wire} {
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $::shape]} {
    if {[$::shape isVia]} {
      set layer [[[$::shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$::shape getTechLayer] getName]
    }
    if {$layer in {met4 met5}} {
      return $layer
    }
  }
  return ""
}

# Unwire the nets that lost a pin
# A net that only gains pins keeps its wires and gets a branch. A net that
# lost a pin is routed again from scratch, because its old wire still reaches
# that pin, so it must keep off the held layers. New nets have no wires yet.
set rerouted 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![dict exists $lost_pin [$net getName]]} {
    continue
  }
  set layer [held_layer $wire]
  if {$layer ne ""} {
    error "meco: net [$net getName] lost a pin and has wire on $layer"
  }
  odb::dbWire_destroy $wire
  incr rerouted
}
note "\nTouched nets: [dict size $touched], $rerouted of them unwired because they lost a pin"
set lower_nets {}
set channel [open $out_dir/karst_roi_meco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $lost_pin $name]} {
    set kind rerouted
  } elseif {[[dict get $touched $name] getWire] eq "NULL"} {
    set kind new
  } else {
    set kind branched
  }
  # Hold a branched net to met1 to met3 too when none of its wire lies above,
  # because the router otherwise may climb to met4 for the branch.
  if {$kind ne "branched" || [held_layer [[dict get $touched $name] getWire]] eq ""} {
    lappend lower_nets $name
  }
  note [format "  %-40s %s" $name $kind]
  puts $channel "$name $kind"
}
close $channel

# Write the patched layout without the rerouted nets' wires
set patched_def $out_dir/karst_roi_meco_unrouted.def
write_def $patched_def
note "\nWrote [file tail $patched_def]"

# Stop if a cell came or went
if {[llength [$block getInsts]] != $start_cells} {
  error "meco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# Make the routing scratch design
# Every other net becomes special and its wires near the patch become
# obstructions, so that the router routes the touched nets alone and can
# neither move nor rip up a wire that is kept. Far wires are dropped here
# and the patch area is fenced on every routing layer, so that no new wire
# reaches a place where a dropped wire lies. The pins are left out too,
# because their own nets' wires now stand beside them as obstructions. The
# metal fill is removed here and thinned around the new wires afterwards.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
# The window holds every cell of the touched nets and every wire that a
# branched net keeps, since a kept wire that crossed the fence would no longer
# be sound and the router would route its net anew, off the held layers.
foreach net [dict values $touched] {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  if {[$net getWire] ne "NULL"} {
    lappend boxes [[$net getWire] getBBox]
  }
  foreach box $boxes {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set window [list [expr {int($x_min - $margin)}] [expr {int($y_min - $margin)}] \
  [expr {int($x_max + $margin)}] [expr {int($y_max + $margin)}]]
lassign $window window_x0 window_y0 window_x1 window_y1
note [format "\nPatch window: (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $window {expr {$value / double($dbu)}}]]

foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set tech [ord::get_db_tech]
set obstructions 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] > $window_x0 && [$box xMin] < $window_x1 && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach via_box [[$shape getTechVia] getBoxes] {
            odb::dbObstruction_create $block [$via_box getTechLayer] \
              [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            incr obstructions
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          incr obstructions
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set far_cells 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  $inst setDoNotTouch 0
  if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
    odb::dbInst_destroy $inst
    incr far_cells
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
foreach layer_name {met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $layer_name]
  foreach box [list \
    [list $die_x0 $die_y0 $die_x1 $window_y0] \
    [list $die_x0 $window_y1 $die_x1 $die_y1] \
    [list $die_x0 $window_y0 $window_x0 $window_y1] \
    [list $window_x1 $window_y0 $die_x1 $window_y1]] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
}
note "Scratch design: $obstructions kept shapes as obstructions, $far_cells cells outside the window left out"

set scratch_cells [llength [$block getInsts]]

# Route the touched nets on met1 to met3
# The guides and the own layer range of the new and rerouted nets, and of the
# branched nets with no wire above met3, keep their wires on met1 to met3. The
# detailed router keeps its top layer, because it would route a branched net
# with wire above the top layer anew. Antennas are cured by metal alone,
# because a diode or a repeater would be a new cell.
set_routing_layers -signal met1-met3
set_net_routing -layers met1-met3 [get_nets $lower_nets]
global_route -guide_file $out_dir/karst_roi_meco.guide -verbose
set drc_report $out_dir/karst_roi_meco_route_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -bridge_antennas -no_timing -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_report $out_dir/karst_roi_meco_antennas.rpt
set antennas [check_antennas -report_file $antenna_report]
note "\nRouting: $violations violations, $antennas antenna violations on the touched nets"

# Stop if the router added a cell
if {[llength [$block getInsts]] != $scratch_cells} {
  error "meco: the router changed the cell count from $scratch_cells to [llength [$block getInsts]]"
}
if {$violations > 0 || $antennas > 0} {
  error "meco: routing left $violations violations and $antennas antenna violations"
}

# Write the touched nets' wires for the splice
set routed_def $out_dir/karst_roi_meco_routed_nets.def
write_def $routed_def
note "Wrote [file tail $routed_def]"
