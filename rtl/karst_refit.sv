// Track refit

module karst_refit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  m1,
  input  logic [31:0] r1,
  input  logic [15:0] phi0,
  input  logic [13:0] curv,
  input  logic [31:0] refit_a,
  input  logic [31:0] refit_b,
  input  logic [2:0]  min_match,
  output logic        out_valid,
  output logic [15:0] phi0_new,
  output logic [13:0] curv_new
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

  // Coefficient times residual for each matched layer
  logic [3:0][15:0] phase_term;
  logic [3:0][15:0] bend_term;

  for (genvar layer = 0; layer < 4; layer++) begin : g_term
    logic signed [7:0] residual;
    logic signed [7:0] coefficient_a;
    logic signed [7:0] coefficient_b;
    logic signed [15:0] phase_product;
    logic signed [15:0] bend_product;

    assign residual = r1[layer*8 +: 8];
    assign coefficient_a = refit_a[layer*8 +: 8];
    assign coefficient_b = refit_b[layer*8 +: 8];
    assign phase_product = coefficient_a * residual;
    assign bend_product = coefficient_b * residual;
    assign phase_term[layer] = m1[layer] ? phase_product : 16'd0;
    assign bend_term[layer] = m1[layer] ? bend_product : 16'd0;
  end

  // Compare the match count with the threshold
  logic [2:0] match_count;
  logic       apply;

  assign match_count = 3'(m1[0]) + 3'(m1[1]) + 3'(m1[2]) + 3'(m1[3]);
  assign apply = match_count >= min_match;

  // Stage 1
  logic             apply_1_q;
  logic [15:0]      phi0_1_q;
  logic [13:0]      curv_1_q;
  logic [3:0][15:0] phase_term_1_q;
  logic [3:0][15:0] bend_term_1_q;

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
    apply_1_q <= apply;
    phi0_1_q <= phi0;
    curv_1_q <= curv;
    phase_term_1_q <= phase_term;
    bend_term_1_q <= bend_term;
  end

  // Sum the four layers in 18 bits and drop the fraction bits
  logic [13:0] phase_total;
  logic [11:0] bend_total;

  assign phase_total = 14'((18'(signed'(phase_term_1_q[0])) + 18'(signed'(phase_term_1_q[1]))
                          + 18'(signed'(phase_term_1_q[2])) + 18'(signed'(phase_term_1_q[3]))) >> 4);
  assign bend_total = 12'((18'(signed'(bend_term_1_q[0])) + 18'(signed'(bend_term_1_q[1]))
                         + 18'(signed'(bend_term_1_q[2])) + 18'(signed'(bend_term_1_q[3]))) >> 6);

  // Stage 2
  logic        apply_2_q;
  logic [15:0] phi0_2_q;
  logic [13:0] curv_2_q;
  logic [13:0] phase_total_2_q;
  logic [11:0] bend_total_2_q;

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
    apply_2_q <= apply_1_q;
    phi0_2_q <= phi0_1_q;
    curv_2_q <= curv_1_q;
    phase_total_2_q <= phase_total;
    bend_total_2_q <= bend_total;
  end

  // Add the scaled sums to phi0 and curvature
  logic [15:0] phi0_sum;
  logic [14:0] curv_sum;

  assign phi0_sum = phi0_2_q + {{2{phase_total_2_q[13]}}, phase_total_2_q};
  assign curv_sum = {curv_2_q[13], curv_2_q} + {{3{bend_total_2_q[11]}}, bend_total_2_q};

  // Stage 3
  logic        apply_3_q;
  logic [15:0] phi0_3_q;
  logic [13:0] curv_3_q;
  logic [15:0] phi0_sum_3_q;
  logic [14:0] curv_sum_3_q;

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
    apply_3_q <= apply_2_q;
    phi0_3_q <= phi0_2_q;
    curv_3_q <= curv_2_q;
    phi0_sum_3_q <= phi0_sum;
    curv_sum_3_q <= curv_sum;
  end

  // Saturate the curvature to 14 bits
  logic [13:0] curv_clamped;

  always_comb begin
    case (curv_sum_3_q[14:13])
      2'b01:   curv_clamped = 14'h1fff;
      2'b10:   curv_clamped = 14'h2000;
      default: curv_clamped = curv_sum_3_q[13:0];
    endcase
  end

  // Stage 4, keeping the old track below the match threshold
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
    phi0_new <= apply_3_q ? phi0_sum_3_q : phi0_3_q;
    curv_new <= apply_3_q ? curv_clamped : curv_3_q;
  end

endmodule
