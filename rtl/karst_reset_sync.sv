// Reset synchronizer

module karst_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  // Leave both stages without asynchronous clear, so assertion also lands on a clock edge
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  // Bypass in test mode
  assign rst_n = test_mode ? rst_pin_n : stage2_q;

endmodule
