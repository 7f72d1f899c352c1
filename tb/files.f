+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
rtl/karst_clock_gate.sv
rtl/karst_reset_sync.sv
rtl/karst_axi_regs.sv
rtl/karst_event_order.sv
rtl/karst_track_in.sv
rtl/karst_projector.sv
rtl/karst_context_table.sv
rtl/karst_hit_writer.sv
rtl/karst_hit_bank.sv
rtl/karst_pass_scheduler.sv
rtl/karst_window_matcher.sv
rtl/karst_refit.sv
rtl/karst_window_update.sv
rtl/karst_roi_out.sv
rtl/karst_track_out.sv
rtl/karst_roi.sv
tb/karst_roi_tb.sv
