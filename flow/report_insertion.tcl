# Clock insertion report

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
puts "insertion: $corner corner, [file tail $::env(DB_FILE)] with [file tail $::env(SPEF_FILE)]"

# Read the arrivals of each rising clock edge at a pin
# report_arrival prints the early and late arrival of the edge as it lands,
# rising or falling. The figure is taken midway between them, as the port
# budgets count it.
proc edge_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set arrivals [dict create]
  set pattern {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)}
  foreach {line clock rise_early rise_late fall_early fall_late} [regexp -all -inline -line $pattern $text] {
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      dict set arrivals $clock [expr {($rise_early + $rise_late) / 2.0}]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      dict set arrivals $clock [expr {($fall_early + $fall_late) / 2.0}]
    } elseif {"$rise_early$rise_late$fall_early$fall_late" ne "------------"} {
      error "insertion: unreadable arrival of $clock at [get_full_name $pin]: $line"
    }
  }
  return $arrivals
}

# Take the clock's arrival at its own port as zero
# This leaves out the source latency that the mode gives axi_clk, which lies
# outside the block.
set port_arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set arrivals [edge_arrivals $port]
  if {![dict exists $arrivals $name]} {
    error "insertion: no rising edge of $name at its port [get_full_name $port]"
  }
  dict set port_arrivals $name [dict get $arrivals $name]
}

# Map each register to its clock pin, macros aside
set block [ord::get_db_block]
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[[[$block findInst $name] getMaster] isBlock]} {
    continue
  }
  dict lappend register_pins $name $pin
}
puts "insertion: [dict size $register_pins] registers"

# Gather the sink groups
set groups {}
set sram_pins {}
foreach pattern $::env(SRAM_CLOCK_PINS) {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    error "insertion: the SRAM clock pin pattern '$pattern' matches no pin"
  }
  lappend sram_pins {*}$found
}
lappend groups "SRAM clock pins" $sram_pins

foreach prefix $::env(INTERFACES) {
  set inputs [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "insertion: no port starts with '$prefix'"
  }
  set registers {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  set pins {}
  foreach register [lsort -unique $registers] {
    if {[dict exists $register_pins $register]} {
      lappend pins {*}[dict get $register_pins $register]
    }
  }
  lappend groups "``${prefix}`` port registers" $pins
}

set all_pins {}
dict for {register pins} $register_pins {
  lappend all_pins {*}$pins
}
lappend groups "all registers" $all_pins

# Sort each group's insertion delays by clock
set rows {}
foreach {label pins} $groups {
  if {[llength $pins] == 0} {
    error "insertion: the group '$label' has no pins"
  }
  set by_clock [dict create]
  foreach pin $pins {
    set arrivals [edge_arrivals $pin]
    if {[dict size $arrivals] == 0} {
      error "insertion: no clock edge reaches [get_full_name $pin] in the group '$label'"
    }
    dict for {clock arrival} $arrivals {
      dict lappend by_clock $clock [expr {$arrival - [dict get $port_arrivals $clock]}]
    }
  }
  dict for {clock delays} $by_clock {
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    lappend rows [list $clock $label [llength $delays] $low $mean $high [expr {$high - $low}]]
  }
  puts "insertion: $label, [llength $pins] pins on [join [dict keys $by_clock] {, }]"
}

# Every clock of the mode must reach some register
foreach clock [all_clocks] {
  if {[lsearch -exact -index 0 $rows [get_name $clock]] < 0} {
    error "insertion: [get_name $clock] reaches no sink of any group"
  }
}

# Write the table of the corner, clock by clock
set rule "===========  ==========================  ======  =======  =======  =======  ======="
set lines [list \
  "Corner $corner ([dict get $corner_names $corner]), [file tail $::env(DB_FILE)], times in ns" \
  "" $rule \
  [format "%-11s  %-26s  %6s  %7s  %7s  %7s  %7s" Clock Sinks Pins Min Mean Max Skew] $rule]
foreach clock [all_clocks] {
  foreach row $rows {
    lassign $row name label count low mean high skew
    if {$name eq [get_name $clock]} {
      lappend lines [format "%-11s  %-26s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" \
        "``$name``" $label $count $low $mean $high $skew]
    }
  }
}
lappend lines $rule ""
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "insertion: report written to $::env(REPORT_FILE)"
