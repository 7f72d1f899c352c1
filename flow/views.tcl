# Liberty view for one corner

set corner $::env(CORNERS)
set corner_names {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95}
set name [dict get $corner_names $corner]
set views $::env(VIEWS_DIR)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DB_FILE)
read_spef $views/karst_roi_$name.spef

# Time the block against its own trees
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Report the corner's slack with the ports undriven
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Leave the chip's divider latency out of the model, because the parent
# gives axi_clk its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name karst_roi_$name $views/karst_roi_$name.lib
puts "views: wrote karst_roi_$name.lib"
