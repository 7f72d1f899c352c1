# Design review paths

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

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-44s %-6s %-5s %8s" "Paths" Corner Check "Slack ns"]

# Report the worst slack of a group of paths
proc worst_slack {report label corner side args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "review: no $side path for $label at $corner"
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $report [format "%-44s %-6s %-5s %+8.3f" $label $corner $check $slack]
}

# Time the paths that the review named, and the track bus that crosses the die
set capture_registers [get_cells u_bank_*.captured_word*]
set window_registers [get_cells u_window_update.*]
set track_out_registers [get_cells u_track_in.out_*]
if {![llength $track_out_registers]} {
  error "review: no output register of the track input found"
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    worst_slack $report "roi_ready to the output stage and credits" $corner $side -from [get_ports roi_ready]
    worst_slack $report "SRAM read data to capture registers" $corner $side -to $capture_registers
    worst_slack $report "window update registers" $corner $side -to $window_registers
    worst_slack $report "track bus from the west band" $corner $side -from $track_out_registers
    worst_slack $report "clk to axi_clk" $corner $side -from [get_clocks clk] -to [get_clocks axi_clk]
    worst_slack $report "axi_clk to clk" $corner $side -from [get_clocks axi_clk] -to [get_clocks clk]
    worst_slack $report "reset recovery and removal" $corner $side -to [get_pins -hierarchical */RESET_B]
  }
}

# Measure the slew at the SRAM read-address pins
# A pin's slew property is the worst over the corners loaded, which is the
# slow corner's.
puts $report ""
puts $report [format "%-44s %8s  %s" "Pins, worst over the corners" "Slew ns" Pin]
set worst 0.0
set worst_pin ""
foreach pin [concat [get_pins u_bank_*.u_sram/addr1*] [get_pins u_bank_*.u_sram/csb1]] {
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "%-44s %8.3f  %s" "SRAM read address and select" $worst $worst_pin]
close $report
puts "review: paths written to $::env(REPORT_FILE)"
