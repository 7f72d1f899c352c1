# Setup paths by unit

set corner $::env(CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DB_FILE)
read_spef -corner $corner $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set report [open $::env(REPORT_FILE) w]
puts $report "Setup paths at $corner with [file tail $::env(TIMING_SDC)] on [file tail $::env(DB_FILE)]"
puts $report ""

# Name the unit of a pin or port
# A register's unit is the first part of its instance name. Ports go by
# their interface prefix, and cells of the top level by their own name.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port [lindex [split $name _] 0]_"
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set dot [string first . $instance]
  if {$dot < 0} {
    return top
  }
  return [string range $instance 0 [expr {$dot - 1}]]
}

# Take the worst path of every endpoint within the window
set window $::env(SLACK_WINDOW)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
puts "grade: $corner, [llength $paths] endpoints with setup slack under $window ns"

set failing 0
set total 0.0
array set worst {}
array set misses {}
array set histogram {}
set bins {-1.0 -0.5 -0.25 -0.1 0.0}
foreach path $paths {
  set slack [get_property $path slack]
  set from [unit_of [get_property $path startpoint]]
  set to [unit_of [get_property $path endpoint]]
  set key "$from -> $to"
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  if {![info exists misses($key)]} {
    set misses($key) 0
  }
  if {$slack < 0} {
    incr failing
    incr misses($key)
    set total [expr {$total + $slack}]
    foreach edge $bins {
      if {$slack < $edge} {
        incr histogram($edge)
        break
      }
    }
  }
}

# Write the endpoint counts
puts $report [format "Failing endpoints %d, total negative slack %.3f ns" $failing $total]
puts $report ""
puts $report [format "%-22s %10s" "Slack below ns" "Endpoints"]
foreach edge $bins {
  set count [expr {[info exists histogram($edge)] ? $histogram($edge) : 0}]
  puts $report [format "%-22s %10d" $edge $count]
}
puts $report ""

# Write the worst slack of each group, worst first
puts $report [format "%-44s %9s %9s" "Start unit -> end unit" "Worst ns" "Failing"]
set rows {}
foreach key [array names worst] {
  lappend rows [list $key $worst($key) $misses($key)]
}
foreach row [lsort -real -index 1 $rows] {
  puts $report [format "%-44s %+9.3f %9d" {*}$row]
}
puts $report ""

# Report the worst slack of a named group
proc named_group {report label args} {
  set slack ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "grade: no setup path for $label"
  }
  puts $report [format "%-52s %+9.3f" $label $slack]
}

# Collect the register groups that the plan names
set window_first [get_cells -filter "is_sequential" u_window_update.*_1_q*]
set window_second [get_cells {u_window_update.phi2* u_window_update.w2* u_window_update.read_lo* u_window_update.read_hi*}]
set capture_registers [get_cells u_bank_*.captured_word*]
set refit_registers [get_cells -filter "is_sequential" u_refit.*]
set matcher_registers [get_cells -filter "is_sequential" u_lane_*]
set gate_enables {}
foreach cell [get_cells -hierarchical *] {
  if {[string match *dlclkp* [get_property $cell ref_name]]} {
    lappend gate_enables [get_pins -of_objects $cell -filter "name == GATE"]
  }
}
foreach {label group} [list "window update, first cycle" $window_first "window update, second cycle" $window_second \
    "SRAM capture registers" $capture_registers "refit registers" $refit_registers "matcher registers" $matcher_registers] {
  if {![llength $group]} {
    error "grade: no register found for $label"
  }
}
puts "grade: [llength $gate_enables] clock-gate enables"

puts $report [format "%-52s %9s" "Named group" "Worst ns"]
named_group $report "window update, first cycle (to the centre)" -to $window_first
named_group $report "window update, second cycle (to the bin address)" -from $window_first -to $window_second
named_group $report "refit multiplier tree" -to $refit_registers
named_group $report "matcher multiplier trees" -to $matcher_registers
named_group $report "SRAM capture registers" -to $capture_registers
named_group $report "clock-gate enables" -to $gate_enables
named_group $report "roi_ready to the output stage and credits" -from [get_ports roi_ready]
named_group $report "ROI output skid" -to [get_cells -filter "is_sequential" u_roi_out.*]
named_group $report "pass scheduler" -to [get_cells -filter "is_sequential" u_scheduler.*]
named_group $report "ROI buffer gate enables" -to [get_pins u_roi_out.*gate*/GATE]
named_group $report "clk to axi_clk" -from [get_clocks clk] -to [get_clocks axi_clk]
named_group $report "axi_clk to clk" -from [get_clocks axi_clk] -to [get_clocks clk]
puts $report ""
close $report

# Write the worst paths with their stage delays
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > $::env(PATHS_FILE)
puts "grade: wrote $::env(REPORT_FILE) and $::env(PATHS_FILE)"
