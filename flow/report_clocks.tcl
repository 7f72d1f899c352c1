# Clock tree report

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Read each corner's parasitics, or estimate them from the placement
if {[info exists ::env(SPEF_FILES)] && $::env(SPEF_FILES) ne ""} {
  foreach {corner spef} $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]
proc note {report text} {
  puts $text
  puts $report $text
}

# Find the latency of a rising clock pin at one corner
# report_arrival gives the early and late arrival of each clock edge; the
# latency is taken midway between them, as the port budgets count it.
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  set mean [expr {$sum / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# Collect the register clock pins of each clock
set block [ord::get_db_block]
set sinks [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  dict set sinks [get_name $clock] $pins
  puts "clocks: [get_name $clock] has [llength $pins] register clock pins"
}

# Find the slowest clock edge at a register
# The slew is the worst over the corners loaded, so a run with the typical
# corner alone gives the figure that sign-off limits.
set clock_slews [dict create]
dict for {name pins} $sinks {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  dict set clock_slews $name $worst
}

# Find the registers on each port interface
set interfaces {trk_ hit_ roi_ ref_ s_axi_}
set port_registers [dict create]
foreach prefix $interfaces {
  set registers {}
  set inputs [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  if {[llength $inputs] > 0} {
    foreach path [find_timing_paths -from $inputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      lappend registers [get_full_name [$endpoint instance]]
    }
  }
  if {[llength $outputs] > 0} {
    foreach path [find_timing_paths -to $outputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 100] {
      set startpoint [get_property $path startpoint]
      if {![$startpoint is_top_level_port]} {
        lappend registers [get_full_name [$startpoint instance]]
      }
    }
  }
  dict set port_registers $prefix [lsort -unique $registers]
}

note $report "Clock trees of [$block getName] ([file tail $::env(DB_FILE)])"
note $report ""
note $report "Times in ns, midway between early and late arrival, derates included."
note $report ""
dict for {name worst} $clock_slews {
  note $report [format "%-8s worst register clock slew %.3f ns over the corners %s" $name $worst $::env(CORNERS)]
}

foreach corner $::env(CORNERS) {
  note $report ""
  note $report "Corner $corner"
  note $report [format "%-8s %7s %8s %8s %8s %8s %8s" clock sinks min max mean skew reported]
  set latencies [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    foreach pin [dict get $sinks $name] {
      set latency [pin_latency $pin $clock $corner]
      if {$latency ne ""} {
        dict set latencies $name [get_full_name [$pin instance]] $latency
        lappend values $latency
      }
    }
    if {[llength $values] == 0} {
      error "clock $name reaches no register at the $corner corner"
    }
    lassign [spread $values] low high mean
    dict set means $name $mean

    # Take the tree's own skew figure beside the spread
    with_output_to_variable skew_text [list report_clock_skew -scenes $corner -clocks $clock -digits 3]
    set reported "-"
    regexp -line {^\s*(-?[0-9.]+)\s+setup skew} $skew_text -> reported
    note $report [format "%-8s %7d %8.3f %8.3f %8.3f %8.3f %8s" $name [llength $values] \
      $low $high $mean [expr {$high - $low}] $reported]
  }

  # Compare the SRAM clock pins with the clk registers
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set pin [get_pins [$inst getName]/$pin_name]
      set latency [pin_latency $pin [get_clocks clk] $corner]
      if {$latency eq ""} {
        note $report [format "  %-32s not clocked by clk" [$inst getName]/$pin_name]
        continue
      }
      note $report [format "  %-32s %8.3f  %+7.3f against the clk mean" \
        [$inst getName]/$pin_name $latency [expr {$latency - [dict get $means clk]}]]
    }
  }

  # Spread of each port interface against its clock's mean
  note $report ""
  note $report [format "%-8s %-8s %9s %8s %8s %8s" interface clock registers early late "worst"]
  foreach prefix $interfaces {
    set by_clock [dict create]
    foreach register [dict get $port_registers $prefix] {
      dict for {name pins} $latencies {
        if {[dict exists $pins $register]} {
          dict lappend by_clock $name [expr {[dict get $pins $register] - [dict get $means $name]}]
        }
      }
    }
    if {[dict size $by_clock] == 0} {
      note $report [format "%-8s no registers found" $prefix]
      continue
    }
    dict for {name offsets} $by_clock {
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      note $report [format "%-8s %-8s %9d %+8.3f %+8.3f %8.3f" $prefix $name [llength $offsets] \
        $low $high [expr {max(-$low, $high)}]]
    }
  }
}

# Walk each tree from its port, one level of cells at a time
# Clock buffers, inverters and gates pass the edge on, every other pin is a
# sink. For each level the walk keeps the cells, the largest fan-out and the
# nets, and for each gate the registers behind it.
proc tree_level_rows {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  set rows {}
  while {[llength $nets]} {
    set next_nets {}
    set cells 0
    set gates 0
    set largest 0
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {![regexp {__(clkbuf|clkinv|buf|inv|s?dlclkp)_[0-9]+$} [[$inst getMaster] getName] -> kind]
            || [[$iterm getMTerm] getName] ni {A CLK}} {
          continue
        }
        incr cells
        if {[string match *dlclkp $kind]} {
          incr gates
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
      set largest [expr {max($largest, $fanout)}]
    }
    lappend rows [list $nets $cells $gates $largest]
    set nets $next_nets
  }
  return $rows
}

proc registers_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [registers_behind [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# Report the levels, cells and gates of each tree
# A level is a set of cells at the same depth from the port; the largest
# fan-out counts every load of one net of the level.
note $report ""
note $report "Trees (cells at each depth from the port, largest fan-out of their nets)"
set tree_nets {}
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set rows [tree_level_rows $block $port]
  set cells 0
  set gates 0
  set fanouts {}
  foreach row $rows {
    lassign $row nets level_cells level_gates largest
    lappend tree_nets {*}$nets
    incr cells $level_cells
    incr gates $level_gates
    lappend fanouts $largest
  }
  note $report [format "%-8s %2d levels, %5d cells of which %3d gates; fan-out by level: %s" \
    [get_name $clock] [expr {[llength $rows] - 1}] $cells $gates [join $fanouts " "]]
}

# Report the clk root path up to its first branch
# The path runs from the pin to the output of the cell that drives the first
# net with more than one load. Wire is the routed length where the net is
# routed, else the span of its pins.
proc net_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($dbu)}]
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm clk] getNet]
set root_wire 0.0
set root_cells {}
while {1} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    break
  }
  set root_wire [expr {$root_wire + [net_length $net]}]
  set inst [[lindex $loads 0] getInst]
  lassign [$inst getLocation] x y
  lappend root_cells [format "%s (%s) at (%.0f, %.0f)" [$inst getName] \
    [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set branch_output [$inst findITerm X]
  set net [$branch_output getNet]
}
note $report ""
note $report [format "clk root path: %d cells and %.0f um to the first branch, whose net of %.0f um has %d loads" \
  [llength $root_cells] $root_wire [net_length $net] [llength $loads]]
foreach cell $root_cells {
  note $report "  $cell"
}
foreach corner $::env(CORNERS) {
  note $report [format "  edge at the first branch %.3f ns at the %s corner" \
    [pin_latency [sta::db_to_sta_pin $branch_output] [get_clocks clk] $corner] $corner]
}

# List the clock gates with their groups and drive
set gate_rows {}
set gated_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *dlclkp* $master]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set direct 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr direct
    }
  }
  set registers [registers_behind $net]
  incr gated_registers $registers
  lappend gate_rows [list [$inst getName] [regsub {^sky130_fd_sc_hd__} $master {}] $registers $direct $buffers \
    [get_property [sta::db_to_sta_pin [$inst findITerm GCLK]] slew_max]]
}
note $report ""
note $report "[llength $gate_rows] clock gates hold $gated_registers registers"
set sizes [dict create]
foreach row $gate_rows {
  dict incr sizes [lindex $row 1]
}
note $report "gate sizes: [join [lmap {size count} [lsort -stride 2 $sizes] {string cat "$count $size"}] {, }]"
note $report [format "%-56s %-10s %9s %7s %8s %8s" gate cell registers direct buffers slew]
foreach row [lsort -index 2 -integer -decreasing $gate_rows] {
  note $report [format "%-56s %-10s %9d %7d %8d %8.3f" {*}$row]
}

# Check every clock net against the ECO revision's transition limit
# The ECO revision may not touch the tree, so the base tree must already
# meet its limit at the slow corner on every clock net, gated ones included.
if {[info exists ::env(CLOCK_NET_MAX_SLEW)] && $::env(CLOCK_NET_MAX_SLEW) ne ""} {
  set limit $::env(CLOCK_NET_MAX_SLEW)
  if {"slow" ni $::env(CORNERS)} {
    close $report
    utl::error FLW 965 "clocks: the clock-net transition check needs the slow corner, and only $::env(CORNERS) is loaded"
  }
  set net_rows {}
  foreach net $tree_nets {
    set worst 0.0
    set pins [concat [$net getITerms] [$net getBTerms]]
    foreach object $pins {
      if {[string match *dbBTerm* $object]} {
        set pin [get_ports [$object getName]]
      } else {
        set pin [sta::db_to_sta_pin $object]
      }
      with_output_to_variable text [list report_slews -scenes slow -digits 4 $pin]
      if {[regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_low rise_high fall_low fall_high]} {
        set worst [expr {max($worst, $rise_high, $fall_high)}]
      } else {
        close $report
        utl::error FLW 967 "clocks: no slow-corner slew read at [get_full_name $pin]"
      }
    }
    set driver "port"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {}]
      }
    }
    lappend net_rows [list [$net getName] $driver [expr {[llength $pins] - 1}] $worst]
  }
  set net_rows [lsort -index 3 -real -decreasing $net_rows]
  note $report ""
  note $report [format "Clock nets at the slow corner: %d nets, worst transition %.3f ns, limit %.3f ns" \
    [llength $net_rows] [lindex $net_rows 0 3] $limit]
  note $report [format "%-48s %-10s %7s %10s" net driver loads transition]
  foreach row [lrange $net_rows 0 9] {
    note $report [format "%-48s %-10s %7d %10.3f" {*}$row]
  }
  set over [llength [lmap row $net_rows {
    if {[lindex $row 3] <= $limit} continue
    set row
  }]]
  if {$over > 0} {
    note $report "FAIL $over clock nets above $limit ns"
    close $report
    utl::error FLW 966 "clocks: $over clock nets exceed the $limit ns transition limit at the slow corner"
  }
  note $report "PASS every clock net within $limit ns"
}

close $report
puts "clocks: report written to $::env(REPORT_FILE)"
