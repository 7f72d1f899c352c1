# Clock tree levels report

set corner $::env(CORNERS)
set corner_names {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DB_FILE)
read_spef -corner $corner $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
puts "clock levels: $corner corner, [file tail $::env(DB_FILE)] with [file tail $::env(SPEF_FILE)]"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the arrival of the rising clk edge at a pin
# The figure is midway between the early and the late arrival, as in the
# insertion tables. Past an inverting cell the edge lands falling.
proc edge_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set pattern {^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)}
  if {![regexp -line $pattern $text line rise_early rise_late fall_early fall_late]} {
    error "clock levels: no rising edge of clk reaches [get_full_name $pin]"
  }
  if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
    return [expr {($fall_early + $fall_late) / 2.0}]
  }
  error "clock levels: unreadable arrival at [get_full_name $pin]: $line"
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock levels: the clock net [$net getName] has no routed wire"
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc short_name {master} {
  regsub {^sky130_fd_sc_hd__} $master {}
}

# Write a table with columns as wide as their longest entry
proc table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      if {[string is double -strict $cell]} {
        lappend cells [format "%*s" $width $cell]
      } else {
        lappend cells [format "%-*s" $width $cell]
      }
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule ""
  return $lines
}

# Tell tree cells from sinks
# Clock buffers, inverters and gates pass the edge on. Every other pin on the
# tree must be a register or macro clock pin, so a cell of another kind stops
# the report rather than being counted as a sink.
set tree_cell_pattern {__(clkbuf|clkinv|clkinvlp|buf|inv|dlclkp|sdlclkp)_[0-9]+$}
set clock_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
if {[llength $clock_pins] == 0} {
  error "clock levels: clk has no register clock pins"
}

# Walk the clk tree from its port, one level of cells at a time
set port_net [[$block findBTerm clk] getNet]
set nets [list $port_net]
set cells [dict create port 1]
set level 0
set level_rows {}
set sink_total 0
set cell_total 0
set wire_total 0.0
set open_loads 0
while {[llength $nets] > 0} {
  set next_nets {}
  set next_cells [dict create]
  set sinks 0
  set wire 0.0
  foreach net $nets {
    set wire [expr {$wire + [routed_length $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $tree_cell_pattern $master]} {
        set outputs [lmap output [$inst getITerms] {
          if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
          $output getNet
        }]

        # Count the antenna repair's load cells, whose output is open, as loads, like its diodes
        if {[llength $outputs] == 0} {
          incr open_loads
          continue
        }
        dict incr next_cells [short_name $master]
        if {[llength $outputs] != 1} {
          error "clock levels: the tree cell [$inst getName] drives [llength $outputs] nets"
        }
        lappend next_nets {*}$outputs
      } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        incr sinks
      } elseif {[string match *__diode_* $master]} {
        incr open_loads
      } else {
        error "clock levels: [$inst getName]/[[$iterm getMTerm] getName] ($master) on the clk tree is neither a tree cell nor a clock pin"
      }
    }
  }
  set mix [join [lmap {name count} [lsort -stride 2 -index 0 $cells] {string cat "$count $name"}] ", "]
  lappend level_rows [list $level $mix [format %.0f $wire] $sinks]
  if {$level > 0} {
    incr cell_total [tcl::mathop::+ {*}[dict values $cells]]
  }
  incr sink_total $sinks
  set wire_total [expr {$wire_total + $wire}]
  set nets $next_nets
  set cells $next_cells
  incr level
}
if {$sink_total != [llength $clock_pins]} {
  error "clock levels: the walk reached $sink_total sinks, but clk clocks [llength $clock_pins] pins"
}
puts "clock levels: $cell_total tree cells on [expr {$level - 1}] levels reach $sink_total sinks, with $open_loads antenna diodes and load cells"

# Find the arrival at every clk register, macros aside
set register_arrivals {}
set register_pins [dict create]
foreach pin $clock_pins {
  set name [get_full_name [$pin instance]]
  if {[[[$block findInst $name] getMaster] isBlock]} {
    continue
  }
  dict set register_pins $name $pin
  lappend register_arrivals [list $pin [edge_arrival $pin]]
}
set register_arrivals [lsort -real -index 1 $register_arrivals]

# Pick the pin whose arrival lies nearest its group's mean
proc nearest_mean {label pins} {
  if {[llength $pins] == 0} {
    error "clock levels: the group '$label' has no pins"
  }
  set arrivals [lmap pin $pins {edge_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set best ""
  foreach pin $pins arrival $arrivals {
    if {$best eq "" || abs($arrival - $mean) < $best_gap} {
      set best $pin
      set best_gap [expr {abs($arrival - $mean)}]
    }
  }
  puts [format "clock levels: %s, %d pins, mean %.3f ns" $label [llength $pins] $mean]
  return $best
}

# Choose the sinks to trace
set sram_pins {}
foreach pattern $::env(SRAM_CLOCK_PINS) {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    error "clock levels: the SRAM clock pin pattern '$pattern' matches no pin"
  }
  lappend sram_pins {*}$found
}
set samples [list "SRAM clock pin" [nearest_mean "SRAM clock pins" $sram_pins]]

foreach prefix $::env(INTERFACES) {
  set inputs [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "clock levels: no port starts with '$prefix'"
  }
  set ends {}
  if {[llength $inputs] > 0} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set registers [lsort -unique [lmap pin $ends {
    if {[$pin is_top_level_port]} continue
    get_full_name [$pin instance]
  }]]
  set pins [lmap register $registers {
    if {![dict exists $register_pins $register]} continue
    dict get $register_pins $register
  }]
  lappend samples "``$prefix`` port register" [nearest_mean "``$prefix`` port registers on clk" $pins]
}

lappend samples "earliest register" [lindex $register_arrivals 0 0]
lappend samples "latest register" [lindex $register_arrivals end 0]

# Trace a sink back to the clk port
# Each stage is a tree cell with the net that it drives, and the delays are
# split at the cell's output. Stage 0 is the port, whose wire delay holds the
# driving cell that the constraints put on every input.
proc trace_path {sink} {
  set load [sta::sta_to_db_pin $sink]
  set stages {}
  while {1} {
    set net [$load getNet]
    set load_pin [sta::db_to_sta_pin $load]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        error "clock levels: the path to [get_full_name $sink] leaves the tree at [$net getName]"
      }
      set port [get_ports clk]
      set start [edge_arrival $port]
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set arrival [edge_arrival $load_pin]
      set stages [linsert $stages 0 [list "clk (port)" "" $x $y [load_count $net] \
        [routed_length $net] 0.0 [expr {$arrival - $start}] [expr {$arrival - $start}]]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $::tree_cell_pattern $master]} {
      error "clock levels: the path to [get_full_name $sink] passes [$inst getName] ($master)"
    }
    set input [$inst findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
    set input_arrival [edge_arrival [sta::db_to_sta_pin $input]]
    set output_arrival [edge_arrival [sta::db_to_sta_pin $driver]]
    set load_arrival [edge_arrival $load_pin]
    lassign [$driver getAvgXY] placed x y
    if {!$placed} {
      error "clock levels: [$inst getName] on the path to [get_full_name $sink] has no pin shape"
    }
    set stages [linsert $stages 0 [list [$inst getName] [short_name $master] $x $y [load_count $net] \
      [routed_length $net] [expr {$output_arrival - $input_arrival}] \
      [expr {$load_arrival - $output_arrival}] $load_arrival]]
    set load $input
  }
  return $stages
}

# Name the part of the tree each stage belongs to
# The trunk runs from the input buffer to the first net with more than one
# load, and the leaf is the cell that drives the sink.
proc stage_parts {stages} {
  set last [expr {[llength $stages] - 1}]
  set first_branch $last
  for {set i 0} {$i <= $last} {incr i} {
    if {[lindex $stages $i 4] > 1} {
      set first_branch $i
      break
    }
  }
  set parts {}
  for {set i 0} {$i <= $last} {incr i} {
    if {$i == 0} {
      lappend parts pin
    } elseif {$i == 1} {
      lappend parts "input buffer"
    } elseif {$i == $last} {
      lappend parts leaf
    } elseif {$i <= $first_branch} {
      lappend parts trunk
    } else {
      lappend parts branch
    }
  }
  return [list $parts $first_branch]
}

# Report each traced path stage by stage
set lines [list \
  "Corner $corner ([dict get $corner_names $corner]), [file tail $::env(DB_FILE)], clk tree" "" \
  "Lengths in um, times in ns. Level 0 is the port; the wire is the routed" \
  "length of every net that the level drives." ""]
lappend lines {*}[table {Level Cells Wire Sinks} $level_rows]
lappend lines [format "%d tree cells, %.0f um of clock wire, %d sinks" $cell_total $wire_total $sink_total] ""

# Count the levels that drive little wire
# Such a cell adds its intrinsic delay and hardly any reach, which is where
# the tree builder balances a short branch against a long one.
set short_wire 50.0
set summary_rows {}
set part_names {pin "input buffer" trunk branch leaf}
foreach {label sink} $samples {
  puts "clock levels: tracing $label [get_full_name $sink]"
  set stages [trace_path $sink]
  lassign [stage_parts $stages] parts first_branch

  set rows {}
  set totals [dict create]
  foreach stage $stages part $parts {
    lassign $stage name master x y fanout wire cell_delay wire_delay arrival
    lappend rows [list $name $master [format %.0f [expr {$x / $dbu}]] [format %.0f [expr {$y / $dbu}]] \
      $fanout [format %.0f $wire] [format %.3f $cell_delay] [format %.3f $wire_delay] [format %.3f $arrival] $part]
    if {![dict exists $totals $part]} {
      dict set totals $part {0 0.0 0.0 0.0}
    }
    lassign [dict get $totals $part] count length cells wires
    dict set totals $part [list [incr count] [expr {$length + $wire}] \
      [expr {$cells + $cell_delay}] [expr {$wires + $wire_delay}]]
  }
  lappend lines "$label: [get_full_name $sink]" ""
  lappend lines {*}[table {Stage Cell X Y Fanout Wire "Cell delay" "Wire delay" Arrival Part} $rows]

  set part_rows {}
  foreach part $part_names {
    if {![dict exists $totals $part]} {
      lappend part_rows [list $part 0 - - - -]
      continue
    }
    lassign [dict get $totals $part] count length cells wires
    lappend part_rows [list $part $count [format %.0f $length] [format %.3f $cells] [format %.3f $wires] \
      [format %.3f [expr {$cells + $wires}]]]
  }
  lappend lines {*}[table {Part Stages Wire "Cell delay" "Wire delay" Delay} $part_rows]

  set cell_sum [tcl::mathop::+ {*}[lmap stage $stages {lindex $stage 6}]]
  set wire_sum [tcl::mathop::+ {*}[lmap stage $stages {lindex $stage 7}]]
  set trunk_wire [tcl::mathop::+ {*}[lmap stage [lrange $stages 0 $first_branch] {lindex $stage 5}]]
  set path_wire [tcl::mathop::+ {*}[lmap stage $stages {lindex $stage 5}]]
  set short_stages [lmap stage [lrange $stages 1 end] {
    if {[lindex $stage 5] >= $short_wire} continue
    lindex $stage 6
  }]
  lappend summary_rows [list $label [expr {[llength $stages] - 1}] [lindex $stages $first_branch 0] \
    [format %.0f $trunk_wire] [format %.3f [lindex $stages $first_branch 8]] [format %.0f $path_wire] \
    [llength $short_stages] [format %.3f [tcl::mathop::+ 0.0 {*}$short_stages]] \
    [format %.3f $cell_sum] [format %.3f $wire_sum] [format %.3f [lindex $stages end end]]]
}

lappend lines "Summary: levels are the cells from the port to the sink. The first branch" \
  "runs from the port up to and including the first net with more than one" \
  "load, which the named cell drives, and its arrival is that at the net's loads." \
  "Short levels drive less than [format %.0f $short_wire] um of wire." ""
lappend lines {*}[table {Sink Levels "First branch" Wire Arrival "Path wire" "Short levels" Delay \
  "Cell delay" "Wire delay" Insertion} $summary_rows]

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "clock levels: report written to $::env(REPORT_FILE)"
