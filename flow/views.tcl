# Hand-off views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CORNERS)
set corner_names {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95}
set rule_sets {slow max typ nom fast min}
set name [dict get $corner_names $corner]
set views $::env(VIEWS_DIR)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DB_FILE)

# Extract with the corner's rules
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/karst_roi_$name.spef
read_spef $views/karst_roi_$name.spef
puts "views: $name parasitics from [file tail $rules]"

# Time the block against its own trees
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {$corner eq "typ"} {
  write_sdc -no_timestamp $views/karst_roi.sdc
  puts "views: wrote karst_roi.sdc"
}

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

# Write the abstract and the netlist once, with the typical corner
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/karst_roi.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/karst_roi.v
  puts "views: wrote karst_roi.lef and karst_roi.v"
}
