# Parasitics, abstract and netlist for one corner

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
puts "views: $name parasitics from [file tail $rules]"

# Write the abstract and the netlist once, with the typical corner
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/karst_roi.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/karst_roi.v
  puts "views: wrote karst_roi.lef and karst_roi.v"
}
