# Karst-ROI scan shift mode

# Shift clocks
set shift_period 40.0
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]

# axi_clk keeps the phase behind clk that the block accepts at its pins in every
# mode, one divider clock-to-output: 0.27 ns fast, 0.81 ns slow.
set_clock_latency -source -early 0.27 [get_clocks axi_clk]
set_clock_latency -source -late 0.81 [get_clocks axi_clk]

# Scan enable is held high while shifting, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high in test, so the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
set port_budget [expr {0.5 * $shift_period}]

# Core clock ports
set clk_inputs [get_ports {trk_valid trk_data[*] trk_event[*] trk_last hit_valid hit_data[*] hit_event[*] hit_last roi_ready ref_ready scan_en test_mode scan_in[*]}]
set clk_outputs [get_ports {trk_ready hit_ready roi_valid roi_data[*] ref_valid ref_data[*] scan_out[*]}]
set_input_delay {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $port_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $port_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets
# With test mode high, rst_n and axi_rst_n drive the clear pins of their domains directly.
# The tester holds them inactive while shifting, so they are asynchronous here and their
# reset trees are bounded to half the shift period without counting the clock tree.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Removal is not checked because the tester never releases a reset next to a shift edge.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
