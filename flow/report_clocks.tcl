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
close $report
puts "clocks: report written to $::env(REPORT_FILE)"
