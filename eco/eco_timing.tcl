# ECO timing in one mode

source [file join [file dirname [info script]] timing_procs.tcl]
set revision $::env(REVISION)
set mode $::env(MODE)
set report_dir $::env(ECO_REPORT_DIR)

# Read the layout and extract its wires
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DB_FILE)
extract_corners $report_dir karst_roi_$revision
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
puts "eco timing: $revision layout in $mode mode"

# Return the worst slack of the paths to some pins at a corner
proc worst_to {corner side pins} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -to $pins -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Gather the figures of each corner
# The SRAM read-data capture registers take dout1 half a cycle after the
# SRAM's falling edge, and the scan hops end on the SCD pins of the scan
# flip-flops.
set capture_pins [get_pins u_bank_*.captured_word*/D]
set scan_pins [get_pins */SCD]
set figures {}
set classes {}
foreach corner {slow fast} {
  set hold_failing [hold_ends $corner 0.0]
  set slew 0.0
  foreach entry [rule_pins max_slew $corner 1.0] {
    set slew [expr {max($slew, [lindex $entry 1])}]
  }
  lappend figures \
    "setup, all paths" $corner [format %+.3f [worst_slack $corner max]] \
    "hold, all paths" $corner [format %+.3f [worst_slack $corner min]] \
    "hold endpoints failing" $corner [llength $hold_failing] \
    "setup, SRAM read-data capture" $corner [format %+.3f [worst_to $corner max $capture_pins]] \
    "hold, SRAM read-data capture" $corner [format %+.3f [worst_to $corner min $capture_pins]] \
    "setup, scan hops" $corner [format %+.3f [worst_to $corner max $scan_pins]] \
    "hold, scan hops" $corner [format %+.3f [worst_to $corner min $scan_pins]] \
    "worst slew" $corner [format %.3f $slew] \
    "pins over the slew limit" $corner [llength [rule_pins max_slew $corner 0.0]] \
    "pins over the capacitance limit" $corner [llength [rule_pins max_capacitance $corner 0.0]]
  foreach end $hold_failing {
    lappend classes "$corner [hold_class $end] [lindex $end 0] [format %+.3f [lindex $end 1]]"
  }
}

# Keep the figures and the failing hold endpoints of this layout
set channel [open $report_dir/karst_roi_eco_${revision}_${mode}.tsv w]
foreach {figure corner value} $figures {
  puts $channel "$figure\t$corner\t$value"
}
close $channel
set channel [open $report_dir/karst_roi_eco_${revision}_${mode}_hold.rpt w]
puts $channel "Failing hold endpoints of the $revision layout in $mode mode: [llength $classes]"
puts $channel [join $classes \n]
close $channel

# Set the ECO's figures beside the base's
if {$revision eq "eco"} {
  set base [dict create]
  set channel [open $report_dir/karst_roi_eco_base_${mode}.tsv]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] figure corner value
    dict set base "$figure $corner" $value
  }
  close $channel
  set report $report_dir/karst_roi_eco_${mode}_timing.rpt
  set channel [open $report w]
  puts $channel "Mode $mode with [file tail $::env(TIMING_SDC)], router timing on extracted wires, ns\n"
  puts $channel [format "%-34s %-6s %8s %8s" Figure Corner Base ECO]
  foreach {figure corner value} $figures {
    puts $channel [format "%-34s %-6s %8s %8s" $figure $corner [dict get $base "$figure $corner"] $value]
  }
  close $channel
  puts "eco timing: wrote $report"
}
