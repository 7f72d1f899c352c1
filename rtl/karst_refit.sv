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

  // Add three rows into a sum row and a carry row, modulo 2^21
  function automatic logic [41:0] compress(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[19:0] & y[19:0]) | (x[19:0] & z[19:0]) | (y[19:0] & z[19:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Reduce the Baugh-Wooley rows of a signed 8 x 8 product to a sum and a carry row
  // Row 0 carries the form's +256, so the two rows add up to the product plus 32768,
  // which lies in 0 to 65535, and nothing is lost above bit 15.
  function automatic logic [31:0] product_rows(input logic [7:0] coefficient, input logic [7:0] residual);
    logic [7:0][20:0] rows;
    logic [41:0]      level_1a;
    logic [41:0]      level_1b;
    logic [41:0]      level_2a;
    logic [41:0]      level_2b;
    logic [41:0]      level_3;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [41:0]      level_4;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int i = 0; i < 7; i++) begin
      rows[i] = 21'({~(coefficient[7] & residual[i]), coefficient[6:0] & {7{residual[i]}}}) << i;
    end
    rows[7] = 21'({coefficient[7] & residual[7], ~(coefficient[6:0] & {7{residual[7]}})}) << 7;
    rows[0][8] = 1'b1;
    level_1a = compress(rows[0], rows[1], rows[2]);
    level_1b = compress(rows[3], rows[4], rows[5]);
    level_2a = compress(level_1a[20:0], level_1a[41:21], level_1b[20:0]);
    level_2b = compress(level_1b[41:21], rows[6], rows[7]);
    level_3 = compress(level_2a[20:0], level_2a[41:21], level_2b[20:0]);
    level_4 = compress(level_3[20:0], level_3[41:21], level_2b[41:21]);
    return {level_4[36:21], level_4[15:0]};
  endfunction

  // Add the rows of the four products and a base to four rows
  function automatic logic [83:0] sum_rows(input logic [3:0][15:0] sums, input logic [3:0][15:0] carries,
                                           input logic [20:0] base);
    logic [41:0] level_a0;
    logic [41:0] level_a1;
    logic [41:0] level_a2;
    logic [41:0] level_b0;
    logic [41:0] level_b1;
    level_a0 = compress(21'(sums[0]), 21'(carries[0]), 21'(sums[1]));
    level_a1 = compress(21'(carries[1]), 21'(sums[2]), 21'(carries[2]));
    level_a2 = compress(21'(sums[3]), 21'(carries[3]), base);
    level_b0 = compress(level_a0[20:0], level_a0[41:21], level_a1[20:0]);
    level_b1 = compress(level_a1[41:21], level_a2[20:0], level_a2[41:21]);
    return {level_b1, level_b0};
  endfunction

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

  // Compare the match count with the threshold
  logic [2:0] match_count;
  logic       apply;

  assign match_count = 3'(m1[0]) + 3'(m1[1]) + 3'(m1[2]) + 3'(m1[3]);
  assign apply = match_count >= min_match;

  // Keep the residuals that the refit applies
  // Below the threshold every residual is cleared, so both sums are zero and the
  // track passes unchanged without a select at the output.
  logic [3:0][7:0] residual_applied;

  for (genvar layer = 0; layer < 4; layer++) begin : g_applied
    assign residual_applied[layer] = (apply && m1[layer]) ? r1[layer*8 +: 8] : 8'd0;
  end

  // Take the products' offset off phi0 and the curvature
  // Each product's rows exceed it by 32768, four of them by 2^17. That is 8192 x 16
  // on the phase sum and 2048 x 64 on the bend sum, so it comes off the bases.
  logic [15:0] phi0_biased;
  logic [14:0] curv_biased;

  assign phi0_biased = {phi0[15:13] - 3'd1, phi0[12:0]};
  assign curv_biased = {curv[13], curv} - 15'd2048;

  // Stage 1, local copies of the operands
  // The residuals come from the four lanes, and each bit feeds 16 partial products,
  // so they are registered here and fan out from this register.
  logic [3:0][7:0] residual_1_q;
  logic [15:0]     phi0_1_q;
  logic [14:0]     curv_1_q;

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
    residual_1_q <= residual_applied;
    phi0_1_q <= phi0_biased;
    curv_1_q <= curv_biased;
  end

  // Reduce each product to two rows
  logic [3:0][15:0] phase_sum;
  logic [3:0][15:0] phase_carry;
  logic [3:0][15:0] bend_sum;
  logic [3:0][15:0] bend_carry;

  for (genvar layer = 0; layer < 4; layer++) begin : g_product
    assign {phase_carry[layer], phase_sum[layer]} = product_rows(refit_a[layer*8 +: 8], residual_1_q[layer]);
    assign {bend_carry[layer], bend_sum[layer]} = product_rows(refit_b[layer*8 +: 8], residual_1_q[layer]);
  end

  // Add the products to the scaled bases in carry-save form
  // The rows are 21 bits wide, and stage 2 reads only the bits that can be 1.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] phase_sum_a;
  logic [20:0] phase_carry_a;
  logic [20:0] phase_sum_b;
  logic [20:0] phase_carry_b;
  logic [20:0] bend_sum_a;
  logic [20:0] bend_carry_a;
  logic [20:0] bend_sum_b;
  logic [20:0] bend_carry_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {phase_carry_b, phase_sum_b, phase_carry_a, phase_sum_a} = sum_rows(phase_sum, phase_carry, 21'({phi0_1_q, 4'd0}));
  assign {bend_carry_b, bend_sum_b, bend_carry_a, bend_sum_a} = sum_rows(bend_sum, bend_carry, {curv_1_q, 6'd0});

  // Stage 2, four rows of each sum
  // Only the bits that can be 1 are kept: a product's sum row ends at bit 14 and its
  // carry row starts at bit 5, and the phase sum is taken modulo 2^20.
  logic [15:0] phase_sum_a_2_q;
  logic [16:1] phase_carry_a_2_q;
  logic [19:0] phase_sum_b_2_q;
  logic [17:6] phase_carry_b_2_q;
  logic [15:0] bend_sum_a_2_q;
  logic [16:1] bend_carry_a_2_q;
  logic [20:0] bend_sum_b_2_q;
  logic [17:7] bend_carry_b_2_q;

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
    phase_sum_a_2_q <= phase_sum_a[15:0];
    phase_carry_a_2_q <= phase_carry_a[16:1];
    phase_sum_b_2_q <= phase_sum_b[19:0];
    phase_carry_b_2_q <= phase_carry_b[17:6];
    bend_sum_a_2_q <= bend_sum_a[15:0];
    bend_carry_a_2_q <= bend_carry_a[16:1];
    bend_sum_b_2_q <= bend_sum_b;
    bend_carry_b_2_q <= bend_carry_b[17:7];
  end

  // Reduce to two rows and add the low ten bits
  logic [41:0] phase_level_c;
  logic [41:0] phase_level_d;
  logic [41:0] bend_level_c;
  logic [41:0] bend_level_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] phase_final_sum;
  logic [20:0] phase_final_carry;
  logic [20:0] bend_final_sum;
  logic [20:0] bend_final_carry;
  logic [10:0] phase_low;
  logic [10:0] bend_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_level_c = compress(21'(phase_sum_a_2_q), 21'({phase_carry_a_2_q, 1'b0}), 21'(phase_sum_b_2_q));
  assign phase_level_d = compress(phase_level_c[20:0], phase_level_c[41:21], 21'({phase_carry_b_2_q, 6'd0}));
  assign {phase_final_carry, phase_final_sum} = phase_level_d;

  assign bend_level_c = compress(21'(bend_sum_a_2_q), 21'({bend_carry_a_2_q, 1'b0}), bend_sum_b_2_q);
  assign bend_level_d = compress(bend_level_c[20:0], bend_level_c[41:21], 21'({bend_carry_b_2_q, 7'd0}));
  assign {bend_final_carry, bend_final_sum} = bend_level_d;

  assign phase_low = {1'b0, phase_final_sum[9:0]} + {1'b0, phase_final_carry[9:0]};
  assign bend_low = {1'b0, bend_final_sum[9:0]} + {1'b0, bend_final_carry[9:0]};

  // Stage 3, the low bits with their carry and the high rows
  // Neither final carry row reaches above bit 18.
  logic [9:4]   phase_low_3_q;
  logic         phase_carry_3_q;
  logic [19:10] phase_high_sum_3_q;
  logic [18:10] phase_high_carry_3_q;
  logic [9:6]   bend_low_3_q;
  logic         bend_carry_3_q;
  logic [20:10] bend_high_sum_3_q;
  logic [18:10] bend_high_carry_3_q;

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
    phase_low_3_q <= phase_low[9:4];
    phase_carry_3_q <= phase_low[10];
    phase_high_sum_3_q <= phase_final_sum[19:10];
    phase_high_carry_3_q <= phase_final_carry[18:10];
    bend_low_3_q <= bend_low[9:6];
    bend_carry_3_q <= bend_low[10];
    bend_high_sum_3_q <= bend_final_sum[20:10];
    bend_high_carry_3_q <= bend_final_carry[18:10];
  end

  // Finish the adds
  logic [9:0]  phase_high;
  logic [10:0] bend_high;
  logic [14:0] curv_sum;

  assign phase_high = phase_high_sum_3_q + 10'(phase_high_carry_3_q) + 10'(phase_carry_3_q);
  assign bend_high = bend_high_sum_3_q + 11'(bend_high_carry_3_q) + 11'(bend_carry_3_q);
  assign curv_sum = {bend_high, bend_low_3_q};

  // Saturate the curvature to 14 bits
  logic [13:0] curv_clamped;

  always_comb begin
    case (curv_sum[14:13])
      2'b01:   curv_clamped = 14'h1fff;
      2'b10:   curv_clamped = 14'h2000;
      default: curv_clamped = curv_sum[13:0];
    endcase
  end

  // Stage 4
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
    phi0_new <= {phase_high, phase_low_3_q};
    curv_new <= curv_clamped;
  end

endmodule
