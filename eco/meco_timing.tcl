# Metal-only patch timing in one mode

source [file join [file dirname [info script]] timing_procs.tcl]
set mode $::env(MODE)
set out_dir $::env(MECO_DIR)

# Read the layout and extract its wires
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DB_FILE)
extract_corners $out_dir karst_roi_meco
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
puts "meco timing: $mode mode"

# Return the worst slack through some nets at a corner, or none
proc worst_through {corner side nets} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -through [get_nets $nets] -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %+.3f $slack]}]
}

# Return the worst slew on the pins of some nets at a corner
proc worst_slew {corner nets} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $nets]] {
    foreach rise_fall {rise fall} {
      set value [get_property $pin slew_max_$rise_fall]
      set slew [expr {max($slew, $value)}]
    }
  }
  return [format %.3f $slew]
}

# Name the new paths by the nets they cross
set flag_nets {u_axi_regs.hit_drop_seen_q}
set next_nets [concat {meco_hit_drop_seen_hold_n meco_hit_drop_seen_next} \
  [lmap net [get_nets -quiet meco_drop_strobe] {get_full_name $net}]]
set delay_nets [lsort -dictionary [lmap net [get_nets -quiet meco_status_delay_*] {get_full_name $net}]]
set read_nets [concat {meco_status_group meco_status_word_flag_n meco_status_flag} $delay_nets \
  {meco_read_data_1_n meco_read_data_1}]
set new_nets [concat $flag_nets $next_nets $read_nets]

# Read the nets that the stage touched
set channel [open $out_dir/karst_roi_meco_touched.txt]
set touched_nets [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
close $channel

# Stop on a net of the patch that the layout lacks
foreach name [concat $new_nets $touched_nets] {
  if {[llength [get_nets -quiet $name]] != 1} {
    error "meco timing: no net $name in the patched layout"
  }
}

# Gather the figures of each corner
set figures {}
foreach corner {slow fast} {
  lappend figures \
    "setup, all paths" $corner [format %+.3f [worst_slack $corner max]] \
    "hold, all paths" $corner [format %+.3f [worst_slack $corner min]] \
    "hold endpoints failing" $corner [llength [hold_ends $corner 0.0]] \
    "setup, flag next state" $corner [worst_through $corner max $next_nets] \
    "hold, flag next state" $corner [worst_through $corner min $next_nets] \
    "setup, STATUS read" $corner [worst_through $corner max $read_nets] \
    "hold, STATUS read" $corner [worst_through $corner min $read_nets] \
    "setup, from the flag" $corner [worst_through $corner max $flag_nets] \
    "hold, from the flag" $corner [worst_through $corner min $flag_nets] \
    "worst slew, touched nets" $corner [worst_slew $corner $touched_nets] \
    "pins over the slew limit" $corner [llength [rule_pins max_slew $corner 0.0]] \
    "pins over the capacitance limit" $corner [llength [rule_pins max_capacitance $corner 0.0]]
}

# Keep the figures and the worst new paths
set channel [open $out_dir/karst_roi_meco_${mode}.tsv w]
foreach {figure corner value} $figures {
  puts $channel "$figure\t$corner\t$value"
  puts [format "meco timing: %-34s %-5s %s" $figure $corner $value]
}
close $channel
set channel [open $out_dir/karst_roi_meco_${mode}_paths.rpt w]
foreach corner {slow fast} {
  foreach check {max_slew max_capacitance} {
    puts $channel "Pins over the $check limit, $mode mode, $corner corner"
    foreach entry [rule_pins $check $corner 0.0] {
      puts $channel [format "  %-60s %.4f of %.4f" {*}$entry]
    }
  }
}
foreach corner {slow fast} {
  foreach side {max min} {
    puts $channel "New paths, $mode mode, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -through [get_nets $new_nets] -group_path_count 3 \
        -fields {slew cap} -digits 3
    }
    puts $channel $text
  }
}
close $channel

# Stop on a miss
# The revision is signed off at the ECO revision's limits, so a negative
# slack, a failing hold endpoint or a pin over a limit at either corner stops
# the stage here, with the paths written above, rather than at sign-off.
set misses {}
foreach {figure corner value} $figures {
  if {$value eq "none" || [string match "worst slew*" $figure]} {
    continue
  }
  if {[string match "hold endpoints*" $figure] || [string match "pins over*" $figure]} {
    set missed [expr {$value > 0}]
  } else {
    set missed [expr {$value < 0}]
  }
  if {$missed} {
    lappend misses "$figure at the $corner corner: $value"
  }
}
if {[llength $misses]} {
  error "meco timing: FAIL in the $mode mode, [join $misses {; }], paths in [file tail $out_dir]/karst_roi_meco_${mode}_paths.rpt"
}
puts "meco timing: $mode mode passed"
