# Slow-corner timing at placement

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_units > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "layout: timing written to $report"
