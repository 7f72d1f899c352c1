# Workload power of a routed layout

set out_dir $::env(REPORT_DIR)
file mkdir $out_dir
puts "power: layout [file tail $::env(DEF_FILE)], activity [file tail $::env(VCD_FILE)]"

# Read the layout and its typical corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Annotate the workload's activity
# The dump holds the netlist's nets and every cell's pins. It starts at the
# release of rst_n and ends with the run, which sets the window.
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
report_activity_annotation
report_activity_annotation -report_unannotated > $out_dir/unannotated.txt

# Report the design and every cell
report_power -digits 4
report_power -digits 4 -format json > $out_dir/design.json
report_power -instances [get_cells *] -digits 6 -format json > $out_dir/cells.json
puts "power: cell powers in $out_dir/cells.json"

# Find the registers
set registers {}
foreach cell [get_cells *] {
  if {[regexp {__s?e?df[a-z]+_[0-9]+$} [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
puts "power: [llength $registers] registers"
if {[llength $registers] == 0} {
  error "power: no register found in the layout"
}

# Report the registers again with their clock alone
# Every data, control and output pin of a register is set still, so its own
# power is what its clock pin draws. The rest of its power in the first
# report is its data's.
set still_pins [get_pins -of_objects $registers -filter "name != CLK"]
puts "power: [llength $still_pins] register pins held still"
set_power_activity -pins $still_pins -activity 0 -duty 0
report_power -instances $registers -digits 6 -format json > $out_dir/registers_clock.json
puts "power: register clock powers in $out_dir/registers_clock.json"
