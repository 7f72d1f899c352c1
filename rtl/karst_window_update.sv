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

  // Sum of the offsets of the seven digit rows (2^14 each, at weights 4^k), negated
  localparam logic [25:0] PHASE_OFFSET = 26'h2aac000;

  // Add three rows without carrying, as a sum row and a carry row
  function automatic logic [1:0][25:0] compress(input logic [25:0] first, input logic [25:0] second,
                                                input logic [25:0] third);
    logic [25:0] sum;
    logic [25:0] carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Reduce nine rows to two in four levels of compressors
  function automatic logic [1:0][25:0] reduce(input logic [8:0][25:0] rows);
    logic [5:0][25:0] level_1;
    logic [3:0][25:0] level_2;
    logic [2:0][25:0] level_3;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      out_valid <= valid_1_q;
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

  // Local copy of the radii
  // The configuration registers run on axi_clk in the south band, so the multipliers take
  // this clk copy, one cycle behind them. The gate opens while a radius differs and in reset.
  logic [3:0][5:0] digit_negative_q;
  logic [3:0][6:0] digit_one_q;
  logic [3:0][5:0] digit_two_q;

  logic configuration_enable;
  logic configuration_clock;

  assign configuration_enable = !rst_n
                                || (digit_negative != digit_negative_q)
                                || (digit_one != digit_one_q)
                                || (digit_two != digit_two_q);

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
  end

  // Refined phase at each radius in carry-save form
  // phi0 * 1024 - curv * R modulo 2^26, with -curv * R taken as curv times the negated digits
  logic [3:0][1:0][25:0] phase_rows_sum;
  logic [3:0]            phase_low_carry;
  logic [3:0][4:0]       narrow;

  for (genvar layer = 0; layer < 4; layer++) begin : g_phase
    logic [8:0][25:0] phase_rows;
    logic [25:0]      phase_carry_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0]      phase_low_total;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar digit = 0; digit < 7; digit++) begin : g_row
      logic negative;
      logic twice;

      if (digit < 6) begin : g_full
        assign negative = !digit_negative_q[layer][digit];
        assign twice = digit_two_q[layer][digit];
      end else begin : g_top
        assign negative = digit_one_q[layer][digit];
        assign twice = 1'b0;
      end

      assign phase_rows[digit] = 26'(digit_row(curv, digit_one_q[layer][digit], twice, negative)) << (2 * digit);
      assign phase_carry_in[2*digit+1 -: 2] = {1'b0, negative};
    end

    assign phase_carry_in[25:14] = '0;

    // Offsets and the +1 of each negative digit share a row
    assign phase_rows[7] = PHASE_OFFSET | phase_carry_in;
    assign phase_rows[8] = {phi0, 10'b0};

    assign phase_rows_sum[layer] = reduce(phase_rows);

    // Carry out of bits 11:0, the only part of them that the phase keeps
    assign phase_low_total = 13'(phase_rows_sum[layer][0][11:0]) + 13'(phase_rows_sum[layer][1][11:0]);
    assign phase_low_carry[layer] = phase_low_total[12];

    assign narrow[layer] = w[layer*7+2 +: 5];
  end

  // Stage 1
  // Bits 25:12 of the phase stay in carry-save form, and their add is left to stage 2.
  logic [3:0][25:12] phase_sum_1_q;
  logic [3:0][25:12] phase_carry_1_q;
  logic [3:0]        phase_low_carry_1_q;
  logic [3:0][4:0]   narrow_1_q;
  logic [23:0]       lo1_1_q;
  logic [23:0]       hi1_1_q;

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
    for (int layer = 0; layer < 4; layer++) begin
      phase_sum_1_q[layer] <= phase_rows_sum[layer][0][25:12];
      phase_carry_1_q[layer] <= phase_rows_sum[layer][1][25:12];
    end
    phase_low_carry_1_q <= phase_low_carry;
    narrow_1_q <= narrow;
    lo1_1_q <= lo1;
    hi1_1_q <= hi1;
  end

  // Keep the pass-one bins that the narrow window still touches
  // The window edges lie in the centre's bin or in a neighbour, because the half-width is
  // below 256. The pass-one bins and their neighbours are ready early, so each compare with
  // the centre's bin waits only for the phase add.
  logic [3:0][13:0] phase;
  logic [3:0]       keep_lo;
  logic [3:0]       keep_hi;

  for (genvar layer = 0; layer < 4; layer++) begin : g_bin
    logic [5:0]  centre_bin;
    logic [7:0]  offset;
    logic        low_below;
    logic        high_above;
    logic [5:0]  first_bin;
    logic [5:0]  second_bin;
    logic        first_low;
    logic        first_high;
    logic        second_low;
    logic        second_high;

    assign phase[layer] = phase_sum_1_q[layer] + phase_carry_1_q[layer] + 14'(phase_low_carry_1_q[layer]);
    assign centre_bin = phase[layer][13:8];
    assign offset = phase[layer][7:0];

    // Low edge in the bin below, high edge in the bin above
    assign low_below = offset < 8'(narrow_1_q[layer]);
    assign high_above = (9'(offset) + 9'(narrow_1_q[layer])) > 9'd255;

    // Compare each pass-one bin with the bins of both edges
    assign first_bin = lo1_1_q[layer*6 +: 6];
    assign second_bin = hi1_1_q[layer*6 +: 6];
    assign first_low = low_below ? (6'(first_bin + 6'd1) == centre_bin) : (first_bin == centre_bin);
    assign first_high = high_above ? (6'(first_bin - 6'd1) == centre_bin) : (first_bin == centre_bin);
    assign second_low = low_below ? (6'(second_bin + 6'd1) == centre_bin) : (second_bin == centre_bin);
    assign second_high = high_above ? (6'(second_bin - 6'd1) == centre_bin) : (second_bin == centre_bin);
    assign keep_lo[layer] = first_low || first_high;
    assign keep_hi[layer] = (second_bin != first_bin) && (second_low || second_high);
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
    phi2 <= phase;
    w2 <= narrow_1_q;
    read_lo <= keep_lo;
    read_hi <= keep_hi;
  end

endmodule
