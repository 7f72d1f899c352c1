# Metal-only patch, final database

set out_dir $::env(MECO_DIR)
set report_file $out_dir/karst_roi_meco.rpt

# Write a line to the log and the stage report
proc note {text} {
  puts "meco: [string trimleft $text \n]"
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

# Read the spliced layout
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set block [ord::get_db_block]

# Keep the used spares and the ties as they were
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(MECO_DB)
write_verilog $::env(MECO_NETLIST)

# Check the antennas of the whole layout
# The routing rules were checked around the patch, where every kept shape
# stood as an obstruction, and sign-off checks the whole GDS.
set antenna_report $out_dir/karst_roi_meco_final_antennas.rpt
set antennas [check_antennas -report_file $antenna_report]
note "\nFinal layout: $antennas antenna violations"
if {$antennas > 0} {
  error "meco: the final layout has $antennas antenna violations"
}
