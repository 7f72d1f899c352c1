# Karst-ROI functional mode

# Speed grade
# The fast grade's constraints set speed_grade and its own period and budgets,
# and then source this file. Every other line is common to both grades.
if {![info exists speed_grade] || $speed_grade ne "fast"} {
    set clk_period 12.475
    set axi_clk_period 24.95
    set trk_budget 5.0
    set hit_budget 5.6
    set ref_budget 5.6
    set roi_budget 8.1
    set axi_budget 12.5
}

# Core clock
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# AXI clock
create_clock -name axi_clk -period $axi_clk_period -waveform [list 0 [expr {$axi_clk_period / 2}]] [get_ports axi_clk]

# The chip's clock unit makes axi_clk by dividing clk by two, so axi_clk reaches its
# pin one divider clock-to-output (a dfxtp) after clk: 0.27 ns fast, 0.81 ns slow.
set_clock_latency -source -early 0.27 [get_clocks axi_clk]
set_clock_latency -source -late 0.81 [get_clocks axi_clk]

# Scan enable is held low outside test, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low outside test, so the domains take their resets from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Clock uncertainty
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, which every corner reads. Their
# delays carry twice the derate of the standard cells as a margin on that view.
# The derate does not bound the read at the slow corner, which no view gives.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
set_max_transition 1.5 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Pixel tracks
set_input_delay {*}$clk_outside -max $trk_budget [get_ports {trk_valid trk_data[*] trk_event[*] trk_last}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {trk_valid trk_data[*] trk_event[*] trk_last}]
set_output_delay {*}$clk_outside -max $trk_budget [get_ports trk_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports trk_ready]

# Outer-tracker hits
set_input_delay {*}$clk_outside -max $hit_budget [get_ports {hit_valid hit_data[*] hit_event[*] hit_last}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {hit_valid hit_data[*] hit_event[*] hit_last}]
set_output_delay {*}$clk_outside -max $hit_budget [get_ports hit_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports hit_ready]

# ROI feedback link
set_input_delay {*}$clk_outside -max $roi_budget [get_ports roi_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports roi_ready]
set_output_delay {*}$clk_outside -max $roi_budget [get_ports {roi_valid roi_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {roi_valid roi_data[*]}]

# Refined tracks
set_input_delay {*}$clk_outside -max $ref_budget [get_ports ref_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports ref_ready]
set_output_delay {*}$clk_outside -max $ref_budget [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {ref_valid ref_data[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports
set scan_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# Core reset
# rst_n is asynchronous and reaches only the first stage of its synchronizer, so its
# wire is bounded to half a core period without counting the clock tree.
set_max_delay [expr {0.5 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage may go metastable on rst_n by design, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# AXI reset
# axi_rst_n is asynchronous and reaches only the first stage of its synchronizer, so
# its wire is bounded to half an AXI period without counting the clock tree.
set_max_delay [expr {0.5 * $axi_clk_period}] -ignore_clock_latency -from [get_ports axi_rst_n]
# The synchronizer's first stage may go metastable on axi_rst_n by design, so no hold check applies.
set_false_path -hold -from [get_ports axi_rst_n]
