// Pass-two window update

module karst_window_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] phi0,
  input  logic [13:0] curv,
  input  logic [47:0] radius,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] w,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] lo1,
  input  logic [23:0] hi1,
  output logic        out_valid,
  output logic [55:0] phi2,
  output logic [19:0] w2,
  output logic [3:0]  read_lo,
  output logic [3:0]  read_hi
);

  // Valid pipeline
  logic valid_1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      out_valid <= valid_1_q;
    end
  end

  // Refined phi at each radius, one multiply-add tree per layer
  logic signed [13:0] curv_signed;
  logic [3:0][13:0]   phase;
  logic [3:0][4:0]    narrow;

  assign curv_signed = curv;

  for (genvar layer = 0; layer < 4; layer++) begin : g_phase
    logic signed [12:0] radius_signed;
    logic signed [25:0] deflection;

    assign radius_signed = {1'b0, radius[layer*12 +: 12]};
    assign deflection = curv_signed * radius_signed;
    assign phase[layer] = 14'(({phi0, 10'b0} - deflection) >> 12);
    assign narrow[layer] = w[layer*7+2 +: 5];
  end

  // Stage 1
  logic [3:0][13:0] phase_1_q;
  logic [3:0][4:0]  narrow_1_q;
  logic [23:0]      lo1_1_q;
  logic [23:0]      hi1_1_q;

  logic stage_1_enable;
  logic stage_1_clock;

  assign stage_1_enable = in_valid;

  karst_clock_gate u_stage_1_gate (
    .clk     (clk),
    .enable  (stage_1_enable),
    .scan_en (scan_en),
    .gclk    (stage_1_clock)
  );

  always_ff @(posedge stage_1_clock) begin
    phase_1_q <= phase;
    narrow_1_q <= narrow;
    lo1_1_q <= lo1;
    hi1_1_q <= hi1;
  end

  // Keep the pass-one bins that the narrow window still touches
  logic [3:0] keep_lo;
  logic [3:0] keep_hi;

  for (genvar layer = 0; layer < 4; layer++) begin : g_bin
    logic [5:0] bin_low;
    logic [5:0] bin_high;
    logic [5:0] first_bin;
    logic [5:0] second_bin;

    assign bin_low = 6'((phase_1_q[layer] - 14'(narrow_1_q[layer])) >> 8);
    assign bin_high = 6'((phase_1_q[layer] + 14'(narrow_1_q[layer])) >> 8);
    assign first_bin = lo1_1_q[layer*6 +: 6];
    assign second_bin = hi1_1_q[layer*6 +: 6];
    assign keep_lo[layer] = (first_bin == bin_low) || (first_bin == bin_high);
    assign keep_hi[layer] = (second_bin != first_bin) && ((second_bin == bin_low) || (second_bin == bin_high));
  end

  // Stage 2, the output registers
  logic stage_2_enable;
  logic stage_2_clock;

  assign stage_2_enable = valid_1_q;

  karst_clock_gate u_stage_2_gate (
    .clk     (clk),
    .enable  (stage_2_enable),
    .scan_en (scan_en),
    .gclk    (stage_2_clock)
  );

  always_ff @(posedge stage_2_clock) begin
    phi2 <= phase_1_q;
    w2 <= narrow_1_q;
    read_lo <= keep_lo;
    read_hi <= keep_hi;
  end

endmodule
