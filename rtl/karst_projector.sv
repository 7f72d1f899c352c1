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

  // Sum of the offsets of the seven digit rows (2^14 each, at weights 4^k), negated
  localparam logic [26:0] PHASE_OFFSET = 27'h2aac000;

  // The same with the offset of the z0 row (2^22)
  localparam logic [26:0] HEIGHT_OFFSET = 27'h26ac000;

  // Add three rows without carrying, as a sum row and a carry row
  function automatic logic [1:0][26:0] compress(input logic [26:0] first, input logic [26:0] second,
                                                input logic [26:0] third);
    logic [26:0] sum;
    logic [26:0] carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Reduce nine rows to two in four levels of compressors
  function automatic logic [1:0][26:0] reduce(input logic [8:0][26:0] rows);
    logic [5:0][26:0] level_1;
    logic [3:0][26:0] level_2;
    logic [2:0][26:0] level_3;

    level_1[1:0] = compress(rows[0], rows[1], rows[7]);
    level_1[3:2] = compress(rows[2], rows[3], rows[4]);
    level_1[5:4] = compress(rows[5], rows[6], rows[8]);
    level_2[1:0] = compress(level_1[0], level_1[1], level_1[3]);
    level_2[3:2] = compress(level_1[2], level_1[4], level_1[5]);
    level_3[1:0] = compress(level_2[0], level_2[1], level_2[3]);
    level_3[2] = level_2[2];
    return compress(level_3[0], level_3[1], level_3[2]);
  endfunction

  // One radius digit times a signed factor, inverted for a negative digit. The row is offset
  // by 2^14 so that it needs no sign extension, and the negative digit's +1 is added apart.
  function automatic logic [14:0] digit_row(input logic [13:0] factor, input logic one,
                                            input logic two, input logic negative);
    logic [14:0] multiple;

    multiple = one ? {factor[13], factor} : two ? {factor, 1'b0} : 15'd0;
    multiple = multiple ^ {15{negative}};
    return {~multiple[14], multiple[13:0]};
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

  // Radix-4 digits of each radius, -2 r[2k+1] + r[2k] + r[2k-1]
  // The top digit is r[11] and never negative.
  logic [3:0][5:0] digit_negative;
  logic [3:0][6:0] digit_one;
  logic [3:0][5:0] digit_two;

  for (genvar layer = 0; layer < 4; layer++) begin : g_digit
    logic [12:0] radius_shifted;

    assign radius_shifted = {radius[layer*12 +: 12], 1'b0};

    for (genvar digit = 0; digit < 6; digit++) begin : g_recode
      logic [2:0] triplet;

      assign triplet = radius_shifted[digit*2 +: 3];
      assign digit_negative[layer][digit] = triplet[2];
      assign digit_one[layer][digit] = triplet[1] ^ triplet[0];
      assign digit_two[layer][digit] = (triplet == 3'b100) || (triplet == 3'b011);
    end

    assign digit_one[layer][6] = radius[layer*12 + 11];
  end

  // Local copy of the configuration
  // The configuration registers run on axi_clk in the south band, so the multipliers take
  // this clk copy, one cycle behind them. The gate opens while a field differs and in reset.
  logic [3:0][5:0] digit_negative_q;
  logic [3:0][6:0] digit_one_q;
  logic [3:0][5:0] digit_two_q;
  logic [31:0]     phi_base_copy_q;
  logic [31:0]     phi_scale_copy_q;

  logic configuration_enable;
  logic configuration_clock;

  assign configuration_enable = !rst_n
                                || (digit_negative != digit_negative_q)
                                || (digit_one != digit_one_q)
                                || (digit_two != digit_two_q)
                                || (phi_base != phi_base_copy_q)
                                || (phi_scale != phi_scale_copy_q);

  karst_clock_gate u_configuration_gate (
    .clk     (clk),
    .enable  (configuration_enable),
    .scan_en (scan_en),
    .gclk    (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    digit_negative_q <= digit_negative;
    digit_one_q <= digit_one;
    digit_two_q <= digit_two;
    phi_base_copy_q <= phi_base;
    phi_scale_copy_q <= phi_scale;
  end

  // Stage 1, the track fields
  // The track bus comes from the west band, so it ends in these registers with no logic.
  logic [15:0] phi0_1_q;
  logic [13:0] curv_1_q;
  logic [11:0] z0_1_q;
  logic [13:0] cot_1_q;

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
    curv_1_q <= curv;
    z0_1_q <= z0;
    cot_1_q <= cot;
  end

  // Curvature magnitude, clamped to 13 bits, as inverted bits and a +1
  // The +1 is left out for curv = -8192, whose inverted bits already give the clamp value.
  logic [12:0] curv_inverted;
  logic        curv_increment;

  assign curv_inverted = curv_1_q[12:0] ^ {13{curv_1_q[13]}};
  assign curv_increment = curv_1_q[13] && (curv_1_q[12:0] != 13'd0);

  // Products in carry-save form
  // Phase is phi0 * 1024 - curv * R modulo 2^26, height is z0 * 2048 + cot * R modulo 2^27,
  // and spread is acurv * PS + PB * 1024, which is below 2^22.
  logic [3:0][1:0][26:0] phase_rows_sum;
  logic [3:0][1:0][26:0] height_rows_sum;
  logic [3:0][1:0][26:0] spread_rows_sum;
  logic [3:0]            phase_low_carry;
  logic [3:0]            height_low_carry;
  logic [3:0]            spread_low_carry;

  for (genvar layer = 0; layer < 4; layer++) begin : g_product
    logic [8:0][26:0] phase_rows;
    logic [8:0][26:0] height_rows;
    logic [8:0][26:0] spread_rows;
    logic [26:0]      phase_carry_in;
    logic [26:0]      height_carry_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0]      phase_low_total;
    logic [11:0]      height_low_total;
    logic [10:0]      spread_low_total;
    /* verilator lint_on UNUSEDSIGNAL */

    // Digit rows, with -curv * R taken as curv times the negated digits
    for (genvar digit = 0; digit < 7; digit++) begin : g_row
      logic phase_negative;
      logic height_negative;
      logic twice;

      if (digit < 6) begin : g_full
        assign phase_negative = !digit_negative_q[layer][digit];
        assign height_negative = digit_negative_q[layer][digit];
        assign twice = digit_two_q[layer][digit];
      end else begin : g_top
        assign phase_negative = digit_one_q[layer][digit];
        assign height_negative = 1'b0;
        assign twice = 1'b0;
      end

      assign phase_rows[digit] = 27'(digit_row(curv_1_q, digit_one_q[layer][digit], twice, phase_negative)) << (2 * digit);
      assign height_rows[digit] = 27'(digit_row(cot_1_q, digit_one_q[layer][digit], twice, height_negative)) << (2 * digit);
      assign phase_carry_in[2*digit+1 -: 2] = {1'b0, phase_negative};
      assign height_carry_in[2*digit+1 -: 2] = {1'b0, height_negative};
    end

    assign phase_carry_in[26:14] = '0;
    assign height_carry_in[26:14] = '0;

    // Offsets and the +1 of each negative digit share a row
    assign phase_rows[7] = PHASE_OFFSET | phase_carry_in;
    assign phase_rows[8] = 27'({phi0_1_q, 10'b0});
    assign height_rows[7] = HEIGHT_OFFSET | height_carry_in;
    assign height_rows[8] = 27'({~z0_1_q[11], z0_1_q[10:0], 11'b0});

    // Spread rows, one for each bit of the scale, and the base with the scale for the +1
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_spread_row
      assign spread_rows[bit_index] = 27'(curv_inverted & {13{phi_scale_copy_q[layer*8 + bit_index]}}) << bit_index;
    end

    assign spread_rows[8] = 27'({phi_base_copy_q[layer*8 +: 8], 2'b00, phi_scale_copy_q[layer*8 +: 8] & {8{curv_increment}}});

    assign phase_rows_sum[layer] = reduce(phase_rows);
    assign height_rows_sum[layer] = reduce(height_rows);
    assign spread_rows_sum[layer] = reduce(spread_rows);

    // Carry out of the low bits, the only part of them that the results keep
    assign phase_low_total = 13'(phase_rows_sum[layer][0][11:0]) + 13'(phase_rows_sum[layer][1][11:0]);
    assign height_low_total = 12'(height_rows_sum[layer][0][10:0]) + 12'(height_rows_sum[layer][1][10:0]);
    assign spread_low_total = 11'(spread_rows_sum[layer][0][9:0]) + 11'(spread_rows_sum[layer][1][9:0]);
    assign phase_low_carry[layer] = phase_low_total[12];
    assign height_low_carry[layer] = height_low_total[11];
    assign spread_low_carry[layer] = spread_low_total[10];
  end

  // Stage 2, the kept bits in carry-save form
  // No spread row reaches bit 20, so bits 21 and up of its sum and carry rows are always 0.
  logic [3:0][25:12] phase_sum_2_q;
  logic [3:0][25:12] phase_carry_2_q;
  logic [3:0][26:11] height_sum_2_q;
  logic [3:0][26:11] height_carry_2_q;
  logic [3:0][20:10] spread_sum_2_q;
  logic [3:0][20:10] spread_carry_2_q;
  logic [3:0]        phase_low_carry_2_q;
  logic [3:0]        height_low_carry_2_q;
  logic [3:0]        spread_low_carry_2_q;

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
    for (int layer = 0; layer < 4; layer++) begin
      phase_sum_2_q[layer] <= phase_rows_sum[layer][0][25:12];
      phase_carry_2_q[layer] <= phase_rows_sum[layer][1][25:12];
      height_sum_2_q[layer] <= height_rows_sum[layer][0][26:11];
      height_carry_2_q[layer] <= height_rows_sum[layer][1][26:11];
      spread_sum_2_q[layer] <= spread_rows_sum[layer][0][20:10];
      spread_carry_2_q[layer] <= spread_rows_sum[layer][1][20:10];
    end
    phase_low_carry_2_q <= phase_low_carry;
    height_low_carry_2_q <= height_low_carry;
    spread_low_carry_2_q <= spread_low_carry;
  end

  // Carry-propagate adds, z saturation and window clamp
  logic [3:0][13:0] phase;
  logic [3:0][11:0] height;
  logic [3:0][6:0]  window;

  for (genvar layer = 0; layer < 4; layer++) begin : g_sum
    logic [15:0] height_scaled;
    logic [11:0] window_sum;
    logic        height_over;
    logic        height_under;

    assign phase[layer] = phase_sum_2_q[layer] + phase_carry_2_q[layer] + 14'(phase_low_carry_2_q[layer]);

    // Saturate z to 12 bits
    assign height_scaled = height_sum_2_q[layer] + height_carry_2_q[layer] + 16'(height_low_carry_2_q[layer]);
    assign height_over = !height_scaled[15] && (height_scaled[14:11] != 4'b0000);
    assign height_under = height_scaled[15] && (height_scaled[14:11] != 4'b1111);
    assign height[layer] = height_over ? 12'h7ff : height_under ? 12'h800 : height_scaled[11:0];

    // Window half-width, clamped to 127
    assign window_sum = 12'(spread_sum_2_q[layer]) + 12'(spread_carry_2_q[layer]) + 12'(spread_low_carry_2_q[layer]);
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
    phi_3_q <= phase;
    zc_3_q <= height;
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
