# Karst-ROI cells by unit

set design_top [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set out_dir build/syn_units
file mkdir $out_dir
puts "units: $design_top from [llength $rtl_files] files, each unit kept apart"

# Read the slow corner, SRAM last
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/syn/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read technology and cell views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef -tech $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Bar the platform's dont-use cells
set config_file [open $platform_dir/config.mk]
set config [read $config_file]
close $config_file
set dont_use_text ""
regexp {DONT_USE_CELLS \+=((?:[^\n]*\\\n)*[^\n]*)} $config -> dont_use_text
set dont_use [regexp -all -inline {sky130_fd_sc_hd__\w+} $dont_use_text]
if {![llength $dont_use]} {
    error "units: no DONT_USE_CELLS found in $platform_dir/config.mk"
}
set_dont_use $dont_use
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count 4

# Keep registers as the main synthesis does, and every unit whole
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set units {karst_event_order karst_track_in karst_projector karst_context_table karst_hit_writer karst_hit_bank
    karst_pass_scheduler karst_window_matcher karst_refit karst_window_update karst_roi_out
    karst_track_out karst_axi_regs}
set_keep_hierarchy {*}$units

# Build the netlist
read_slang -top $design_top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/karst_roi_func.sdc
synthesize
report_cell_usage > $out_dir/${design_top}_usage.rpt
puts "units: wrote $out_dir/${design_top}_usage.rpt"
