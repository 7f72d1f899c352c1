# Karst-ROI synthesis

set design_top [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set out_dir build/syn
if {[info exists ::env(SYNTH_DIR)]} {
    set out_dir $::env(SYNTH_DIR)
}
puts "synth: $design_top from [llength $rtl_files] files"

# Read the slow corner, SRAM last
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $out_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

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
    error "synth: no DONT_USE_CELLS found in $platform_dir/config.mk"
}
puts "synth: [llength $dont_use] cells barred by the platform"
set_dont_use $dont_use
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count 4

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the constraints of the fast grade
read_slang -top $design_top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/karst_roi_func_fast.sdc

# Build each reset synchronizer alone
# Flat, the test bypass of the core reset was merged into the reset term of
# the clock gates' enables, with a consensus term that reads the reset pin
# whatever test_mode holds, so the pin reached 31 gate enables in functional
# mode. Kept whole, the bypass stays one multiplexer, and its output is the
# only reset that the rest of the logic reads.
set_dont_touch {u_core_reset_sync u_axi_reset_sync}

# Build the netlist, counting the constraints' 5% derate in the layout estimate
set_layout_estimate -figures {derate 0.05}
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$design_top.v
write_reference -findings $out_dir/${design_top}_ref.found $out_dir/${design_top}_ref.v
puts "synth: wrote $out_dir/$design_top.v"

# Report results and cells
report_results > $out_dir/${design_top}_results.rpt
report_cell_usage -flat > $out_dir/${design_top}_cells.rpt
report_estimate -path_count 20 > $out_dir/${design_top}_estimate.rpt
report_checks -path_count 20 > $out_dir/${design_top}_paths.rpt

# Count flops, clock gates, buffers and ties
set counts [dict create cells 0 macros 0 flops 0 latches 0 clock_gates 0 buffers 0 ties 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {__s?dlclkp_} $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {__s?e?df} $master]} {
        dict incr counts flops
    } elseif {[regexp {__dl[rx]} $master]} {
        dict incr counts latches
    } elseif {[get_property $cell is_buffer] || [regexp {__(clkbuf|buf|dlygate|dlymetal)} $master]} {
        dict incr counts buffers
    } elseif {[regexp {__conb_} $master]} {
        dict incr counts ties
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out_dir/${design_top}_summary.rpt w]
foreach key {cells macros flops latches clock_gates buffers ties} {
    puts $summary [format "%-12s %10d" $key [dict get $counts $key]]
}
puts $summary [format "%-12s %10d" logic_cells $logic]
puts $summary [format "%-12s %10.1f" cell_area_um2 $cell_area]
puts $summary [format "%-12s %10.1f" macro_area_um2 $macro_area]
close $summary
puts "synth: [dict get $counts cells] cells, $logic logic cells, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates, [format %.0f $cell_area] um2 of cells"
