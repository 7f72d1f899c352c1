// Track projector

module karst_projector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] phi0,
  input  logic [13:0] curv,
  input  logic [11:0] z0,
  input  logic [13:0] cot,
  input  logic [47:0] radius,
  input  logic [31:0] phi_base,
  input  logic [31:0] phi_scale,
  output logic        out_valid,
  output logic [55:0] phi,
  output logic [47:0] zc,
  output logic [27:0] w,
  output logic [23:0] lo1,
  output logic [23:0] hi1
);

  // Valid pipeline
  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      out_valid <= valid_3_q;
    end
  end

  // Curvature magnitude, clamped to 13 bits
  logic signed [13:0] curv_signed;
  logic signed [13:0] cot_signed;
  logic        [13:0] curv_magnitude;
  logic        [12:0] curv_clamped;

  assign curv_signed = curv;
  assign cot_signed = cot;
  assign curv_magnitude = curv[13] ? 14'(-curv_signed) : curv;
  assign curv_clamped = curv_magnitude[13] ? 13'h1fff : curv_magnitude[12:0];

  // Half products, split at radius bit 6 so each has six rows
  logic [3:0][19:0] deflection_low;
  logic [3:0][19:0] deflection_high;
  logic [3:0][19:0] rise_low;
  logic [3:0][19:0] rise_high;

  for (genvar layer = 0; layer < 4; layer++) begin : g_product
    logic signed [6:0] radius_low;
    logic signed [6:0] radius_high;

    assign radius_low = {1'b0, radius[layer*12 +: 6]};
    assign radius_high = {1'b0, radius[layer*12+6 +: 6]};
    assign deflection_low[layer] = curv_signed * radius_low;
    assign deflection_high[layer] = curv_signed * radius_high;
    assign rise_low[layer] = cot_signed * radius_low;
    assign rise_high[layer] = cot_signed * radius_high;
  end

  // Stage 1
  logic [15:0]      phi0_1_q;
  logic [11:0]      z0_1_q;
  logic [12:0]      curv_clamped_1_q;
  logic [3:0][19:0] deflection_low_1_q;
  logic [3:0][19:0] deflection_high_1_q;
  logic [3:0][19:0] rise_low_1_q;
  logic [3:0][19:0] rise_high_1_q;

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
    phi0_1_q <= phi0;
    z0_1_q <= z0;
    curv_clamped_1_q <= curv_clamped;
    deflection_low_1_q <= deflection_low;
    deflection_high_1_q <= deflection_high;
    rise_low_1_q <= rise_low;
    rise_high_1_q <= rise_high;
  end

  // Phi and z sums, with the window spread
  logic [3:0][13:0] phase;
  logic [3:0][11:0] height;
  logic [3:0][10:0] spread;

  for (genvar layer = 0; layer < 4; layer++) begin : g_sum
    logic [15:0] height_scaled;
    logic        height_over;
    logic        height_under;

    // Subtract modulo 2^26, since only bits 25:12 are kept
    assign phase[layer] = 14'(({phi0_1_q, 10'b0}
                              - {{6{deflection_low_1_q[layer][19]}}, deflection_low_1_q[layer]}
                              - {deflection_high_1_q[layer], 6'b0}) >> 12);

    // Fold z0 into the sum ahead of the shift by 11
    assign height_scaled = 16'(({{4{z0_1_q[11]}}, z0_1_q, 11'b0}
                               + {{7{rise_low_1_q[layer][19]}}, rise_low_1_q[layer]}
                               + {rise_high_1_q[layer][19], rise_high_1_q[layer], 6'b0}) >> 11);

    // Saturate z to 12 bits
    assign height_over = !height_scaled[15] && (height_scaled[14:11] != 4'b0000);
    assign height_under = height_scaled[15] && (height_scaled[14:11] != 4'b1111);
    assign height[layer] = height_over ? 12'h7ff : height_under ? 12'h800 : height_scaled[11:0];

    // Scale the curvature magnitude. Each configuration field is read in the stage that uses it
    // (radius in stage 1, scale in stage 2, base in stage 3), so a write during a track can mix values.
    assign spread[layer] = 11'((21'(curv_clamped_1_q) * 21'(phi_scale[layer*8 +: 8])) >> 10);
  end

  // Stage 2
  logic [3:0][13:0] phi_2_q;
  logic [3:0][11:0] zc_2_q;
  logic [3:0][10:0] spread_2_q;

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
    phi_2_q <= phase;
    zc_2_q <= height;
    spread_2_q <= spread;
  end

  // Window half-width, clamped to 127
  logic [3:0][6:0] window;

  for (genvar layer = 0; layer < 4; layer++) begin : g_window
    logic [11:0] window_sum;

    assign window_sum = 12'(phi_base[layer*8 +: 8]) + 12'(spread_2_q[layer]);
    assign window[layer] = (window_sum > 12'd127) ? 7'd127 : window_sum[6:0];
  end

  // Stage 3
  logic [3:0][13:0] phi_3_q;
  logic [3:0][11:0] zc_3_q;
  logic [3:0][6:0]  w_3_q;

  logic stage_3_enable;
  logic stage_3_clock;

  assign stage_3_enable = valid_2_q;

  karst_clock_gate u_stage_3_gate (
    .clk     (clk),
    .enable  (stage_3_enable),
    .scan_en (scan_en),
    .gclk    (stage_3_clock)
  );

  always_ff @(posedge stage_3_clock) begin
    phi_3_q <= phi_2_q;
    zc_3_q <= zc_2_q;
    w_3_q <= window;
  end

  // Pass-one bins at both window edges
  logic [3:0][5:0] bin_low;
  logic [3:0][5:0] bin_high;

  for (genvar layer = 0; layer < 4; layer++) begin : g_bin
    assign bin_low[layer] = 6'((phi_3_q[layer] - 14'(w_3_q[layer])) >> 8);
    assign bin_high[layer] = 6'((phi_3_q[layer] + 14'(w_3_q[layer])) >> 8);
  end

  // Stage 4, the output registers
  logic stage_4_enable;
  logic stage_4_clock;

  assign stage_4_enable = valid_3_q;

  karst_clock_gate u_stage_4_gate (
    .clk     (clk),
    .enable  (stage_4_enable),
    .scan_en (scan_en),
    .gclk    (stage_4_clock)
  );

  always_ff @(posedge stage_4_clock) begin
    phi <= phi_3_q;
    zc <= zc_3_q;
    w <= w_3_q;
    lo1 <= bin_low;
    hi1 <= bin_high;
  end

endmodule
