# Scan chain stitching

# This runs after the first global placement and again after the final one,
# where it orders the chains anew by the final locations. By then port and
# repair buffers may sit on the old links, so those are traced through them,
# and buffers left without loads are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_counts [dict create clk 7 axi_clk 1]
set first_port [dict create clk 0 axi_clk 7]

# Trace a clock net back through gates and buffers to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {clkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flip-flops by clock
set domains [dict create clk {} axi_clk {}]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {df[a-z]*n_} [[$inst getMaster] getName]]} {
    utl::error FLW 934 "[$inst getName] is a falling-edge scan cell, which these chains do not order for"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock_net]} {
    dict set sources $clock_net [clock_source $clock_net]
  }
  set domain [dict get $sources $clock_net]
  if {![dict exists $domains $domain]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$domain', not clk or axi_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find the midlines of the macro rows
# A link that crosses a row of macros must go round a macro or through a gap
# between two, where the write path and the read addresses already crowd, so
# the chains cross each row only once.
proc macro_rows {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set known 0
    foreach row $rows {
      if {abs($row - $middle) < 10.0} {
        set known 1
      }
    }
    if {!$known} {
      lappend rows $middle
    }
  }
  return [lsort -real $rows]
}

# Order the cells of one band as a snake
# The cells are cut into an odd number of columns, up one and down the next,
# so that the band is left at its top, where the next band begins. Odd bands
# run east to west.
proc snake_band {cells reverse} {
  set cells [lsort -real -index 1 $cells]
  if {$reverse} {
    set cells [lreverse $cells]
  }
  set count [llength $cells]
  set xs [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set ys [lsort -real [lmap cell $cells {lindex $cell 2}]]
  set left [lindex $xs 0]
  set width [expr {max([lindex $xs end] - $left, 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set spacing [expr {sqrt($width * $height / $count)}]
  set columns [expr {2 * max(0, round(($width / $spacing - 1.0) / 2.0)) + 1}]
  set column_width [expr {$width / $columns}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach cell $cells {
      set index [expr {min($columns - 1, int(([lindex $cell 1] - $left) / $column_width))}]
      if {$reverse} {
        set index [expr {$columns - 1 - $index}]
      }
      if {$index == $column} {
        lappend members $cell
      }
    }
    if {$column % 2 == 0} {
      lappend ordered {*}[lsort -real -increasing -index 2 $members]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 2 $members]
    }
  }
  return $ordered
}

# Order one chain's cells band by band
# The bands lie between the macro rows. The chain starts in the south band near
# its ports, snakes through each band in turn and crosses each row once.
proc snake_order {cells rows} {
  set bands [lrepeat [expr {[llength $rows] + 1}] {}]
  foreach cell $cells {
    set band 0
    foreach row $rows {
      if {[lindex $cell 2] > $row} {
        incr band
      }
    }
    lset bands $band [concat [lindex $bands $band] [list $cell]]
  }
  set ordered {}
  set reverse 0
  foreach band $bands {
    if {[llength $band] == 0} {
      continue
    }
    lappend ordered {*}[snake_band $band $reverse]
    set reverse [expr {!$reverse}]
  }
  return [lmap cell $ordered {lindex $cell 0}]
}

# Tell whether a cell may end a chain
# A chain ends on a flip-flop with a reset, so that scan_out is known after
# reset in functional mode. A synchronizer's first stage has no reset, so it
# never ends a chain.
proc can_end_chain {inst} {
  set master [$inst getMaster]
  set has_reset [expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}]
  set first_stage [string match -nocase {*reset_sync*stage1*} [$inst getName]]
  return [expr {$has_reset && !$first_stage}]
}

# Cut each domain into balanced chains, west to east
set rows [macro_rows]
set chains {}
dict for {domain cells} $domains {
  set total [llength $cells]
  set count [dict get $chain_counts $domain]
  if {$total < $count} {
    utl::error FLW 932 "$domain has $total scan cells for $count chains"
  }
  set cells [lsort -real -index 1 $cells]
  set start 0
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend orders [snake_order [lrange $cells $start [expr {$end - 1}]] $rows]
    set start $end
  }

  # Move the nearest cell that can end a chain to the end of each chain
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $orders $chain]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![can_end_chain [lindex $order $last]]} {
      incr last -1
    }
    if {$last >= 0} {
      set keep [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $keep
      lset orders $chain $order
      continue
    }

    # Swap in a cell from another chain when this one has none
    # Chains of registers with synchronous resets alone, such as the status
    # counters, take the nearest cell with a reset from another chain of the
    # domain and give it their last cell in exchange.
    lassign [[lindex $order end] getLocation] end_x end_y
    set best ""
    for {set other 0} {$other < $count} {incr other} {
      if {$other == $chain} {
        continue
      }
      set other_order [lindex $orders $other]
      for {set index 0} {$index < [llength $other_order] - 1} {incr index} {
        set inst [lindex $other_order $index]
        if {![can_end_chain $inst]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other $index]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 935 "no flip-flop with a reset can end chain $chain of $domain"
    }
    lassign $best distance other index
    set other_order [lindex $orders $other]
    set taken [lindex $other_order $index]
    lset other_order $index [lindex $order end]
    lset order end $taken
    lset orders $other $other_order
    lset orders $chain $order
    puts [format "scan: %s chain %d takes its last cell from chain %d, %.1f um away" \
      $domain $chain $other [expr {$distance / double($dbu)}]]
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {[dict get $first_port $domain] + $chain}]
    lappend chains [list $port $domain [lindex $orders $chain]]
  }
}

# Remove a tie net that drives nothing, with its tie cell
proc remove_tie {net} {
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[regexp {__conb_} [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $tie
}

# Find the net that feeds a chain from its scan input port
proc chain_head {block port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "port scan_in\[$port\] is missing"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "scan_in\[$port\]"]
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Measure the links between consecutive cells of a chain
proc link_length {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [[lindex $cells [expr {$index - 1}]] getLocation] x0 y0
    lassign [[lindex $cells $index] getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$length / double($dbu) / 1000.0}]
}

# Follow a net through buffers and inverters to the scan cell that it feeds
proc scan_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth > 0 && [$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm [expr {[string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      set found [scan_load [$output getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Trace the chains as they stand
set scan_cells [expr {[llength [dict get $domains clk]] + [llength [dict get $domains axi_clk]]}]
set before 0.0
foreach chain $chains {
  set cells {}
  set net [chain_head $block [lindex $chain 0]]
  while {$net ne "NULL" && [llength $cells] <= $scan_cells} {
    set next [scan_load $net 4]
    if {$next eq ""} {
      break
    }
    lappend cells $next
    set net [[$next findITerm Q] getNet]
  }
  set before [expr {$before + [link_length $cells]}]
}

# Connect each chain
set left_nets [dict create]
set after 0.0
foreach chain $chains {
  lassign $chain port domain order
  set previous [chain_head $block $port]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      dict set left_nets [[$scan_data getNet] getName] 1
    }
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Move the scan output, or its port buffer, onto the last cell
  set out_port [$block findBTerm "scan_out\[$port\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 933 "port scan_out\[$port\] is missing"
  }
  set old_net [$out_port getNet]
  set sink $out_port
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
        set old_net [$sink getNet]
      }
    }
  }
  if {$old_net ne $previous} {
    if {$old_net ne "NULL"} {
      $sink disconnect
      dict set left_nets [$old_net getName] 1
      remove_tie $old_net
    }
    $sink connect $previous
  }
  set length [link_length $order]
  set after [expr {$after + $length}]
  puts [format "scan: chain %d on %s, %d cells, %.1f mm of links" $port $domain [llength $order] $length]
}
puts [format "scan: %.1f mm of links in all, %.1f mm before" $after $before]

# Remove buffers and inverters that the old chains left without loads
set removed 0
foreach name [dict keys $left_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[regexp {__(clk)?(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}
puts "scan: $removed buffers and inverters without loads removed"

# Write the chain list
set chain_file $::env(SCAN_CHAIN_FILE)
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain scan_in scan_out clock length, then the cells from scan_in to scan_out"
foreach chain $chains {
  lassign $chain port domain order
  puts $stream "chain $port scan_in\[$port\] scan_out\[$port\] $domain [llength $order]"
  foreach inst $order {
    puts $stream "  [$inst getName]"
  }
}
close $stream
puts "scan: [llength $chains] chains written to $chain_file"
