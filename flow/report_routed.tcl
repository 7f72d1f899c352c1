# Routed timing report

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DB_FILE)
foreach {corner spef} $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set report $::env(REPORT_FILE)
puts "routed: timing with [file tail $::env(TIMING_SDC)] into $report"
report_units > $report

# Summarize each corner
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set slack "none"
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack [format %.3f $value]
      }
    }
    set line [format "%-5s %-4s worst slack %s" $corner $side $slack]
    puts $line
    set channel [open $report a]
    puts $channel $line
    close $channel
  }
}
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report

# Check slew, capacitance and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 3

# List the worst paths at each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
puts "routed: report written to $report"
