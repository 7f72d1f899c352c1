// Window matcher lane

module karst_window_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [13:0] centre,
  input  logic [6:0]  half_width,
  input  logic [11:0] zc,
  input  logic [7:0]  wz,
  input  logic        hit0_valid,
  input  logic [31:0] hit0,
  input  logic        hit0_pos,
  input  logic [1:0]  hit0_slot,
  input  logic        hit1_valid,
  input  logic [31:0] hit1,
  input  logic        hit1_pos,
  input  logic [1:0]  hit1_slot,
  output logic        result_valid,
  output logic        matched,
  output logic [7:0]  residual
);

  // Candidate of each bank
  logic [1:0]       hit_present;
  logic [1:0][9:0]  key;
  logic [1:0][7:0]  offset;
  logic [1:0][7:0]  z_distance;
  logic [1:0]       phi_near;
  logic [1:0]       z_near;
  logic [1:0][31:0] hit_word;
  logic [1:0]       hit_valid;
  logic [1:0]       hit_pos;
  logic [1:0][1:0]  hit_slot;

  assign hit_word = {hit1, hit0};
  assign hit_valid = {hit1_valid, hit0_valid};
  assign hit_pos = {hit1_pos, hit0_pos};
  assign hit_slot = {hit1_slot, hit0_slot};

  // Split each difference at the window's reach
  // A hit inside the window lies within 127 of the centre in phi and within 255 in z,
  // so only the low 7 and 8 bits are subtracted. The bits above must then equal the
  // centre's, or the centre's less one for a hit below it, after the low borrow. These
  // equality compares run beside the low subtracts, in place of a full-width subtract,
  // its negation and a compare in series.
  logic [6:0] centre_high;
  logic [6:0] centre_up;
  logic [6:0] centre_down;
  logic [4:0] zc_high;
  logic [4:0] zc_up;
  logic [4:0] zc_down;

  assign centre_high = centre[13:7];
  assign centre_up = centre_high + 7'd1;
  assign centre_down = centre_high - 7'd1;
  assign zc_high = {zc[11], zc[11:8]};
  assign zc_up = zc_high + 5'd1;
  assign zc_down = zc_high - 5'd1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       phi_borrow;
    logic [6:0] phi_offset;
    logic [6:0] phi_negated;
    logic [6:0] phi_high;
    logic       phi_upper;
    logic       phi_lower;
    logic       z_borrow;
    logic [7:0] z_offset;
    logic [7:0] z_negated;
    logic [4:0] z_high;
    logic       z_upper;
    logic       z_lower;

    // Subtract the low phi bits
    assign {phi_borrow, phi_offset} = {1'b0, hit_word[bank][6:0]} - {1'b0, centre[6:0]};
    assign phi_negated = centre[6:0] - hit_word[bank][6:0];
    assign phi_high = hit_word[bank][13:7];
    assign phi_upper = phi_borrow ? (phi_high == centre_up) : (phi_high == centre_high);
    assign phi_lower = phi_borrow ? (phi_high == centre_high) : (phi_high == centre_down);

    // Subtract the low z bits
    assign {z_borrow, z_offset} = {1'b0, hit_word[bank][21:14]} - {1'b0, zc[7:0]};
    assign z_negated = zc[7:0] - hit_word[bank][21:14];
    assign z_high = {hit_word[bank][25], hit_word[bank][25:22]};
    assign z_upper = z_borrow ? (z_high == zc_up) : (z_high == zc_high);
    assign z_lower = z_borrow ? (z_high == zc_high) : (z_high == zc_down);

    // Form the candidate
    // A hit exactly 128 below the centre in phi, or 256 below in z, has equal low
    // bits and lies out of reach.
    assign hit_present[bank] = beat_valid && hit_valid[bank];
    assign phi_near[bank] = phi_upper || (phi_lower && (hit_word[bank][6:0] != centre[6:0]));
    assign z_near[bank] = z_upper || (z_lower && (hit_word[bank][21:14] != zc[7:0]));
    assign key[bank] = {phi_lower ? phi_negated : phi_offset, hit_pos[bank], hit_slot[bank]};
    assign offset[bank] = {phi_lower, phi_offset};
    assign z_distance[bank] = z_lower ? z_negated : z_offset;
  end

  // Stage 1, candidates of the beat
  // The compares with the widths are left to the merge, beside the key compares. The
  // widths are registered with the beat, because the next burst's window can load
  // behind it, and so that the configured z width reaches the merge from this lane.
  logic       beat_valid_q;
  logic       beat_first_q;
  logic       beat_last_q;
  logic [1:0] hit_present_q;
  logic [6:0] half_width_q;
  logic [7:0] wz_q;
  logic [9:0] key_q [2];
  logic [7:0] offset_q [2];
  logic [7:0] z_distance_q [2];
  logic [1:0] phi_near_q;
  logic [1:0] z_near_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      hit_present_q <= 2'b00;
    end else begin
      beat_valid_q <= beat_valid;
      beat_first_q <= beat_first;
      beat_last_q <= beat_last;
      hit_present_q <= hit_present;
    end
  end

  always_ff @(posedge clk) begin
    half_width_q <= half_width;
    wz_q <= wz;
  end

  // Capture a bank's candidate only with a hit to compare, since the merge reads it
  // only when the hit lies in the window.
  for (genvar bank = 0; bank < 2; bank++) begin : g_candidate
    logic       candidate_enable;
    logic       candidate_clock;
    logic [9:0] candidate_key;
    logic [7:0] candidate_offset;
    logic [7:0] candidate_z_distance;
    logic       candidate_phi_near;
    logic       candidate_z_near;

    assign candidate_enable = hit_present[bank];

    karst_clock_gate u_candidate_gate (
      .clk     (clk),
      .enable  (candidate_enable),
      .scan_en (scan_en),
      .gclk    (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidate_key <= key[bank];
      candidate_offset <= offset[bank];
      candidate_z_distance <= z_distance[bank];
      candidate_phi_near <= phi_near[bank];
      candidate_z_near <= z_near[bank];
    end

    assign key_q[bank] = candidate_key;
    assign offset_q[bank] = candidate_offset;
    assign z_distance_q[bank] = candidate_z_distance;
    assign phi_near_q[bank] = candidate_phi_near;
    assign z_near_q[bank] = candidate_z_near;
  end

  // Test each candidate against the window
  logic [1:0] in_window;

  for (genvar bank = 0; bank < 2; bank++) begin : g_window
    assign in_window[bank] = hit_present_q[bank] && phi_near_q[bank] && z_near_q[bank]
                             && (key_q[bank][9:3] <= half_width_q) && (z_distance_q[bank] <= wz_q);
  end

  // Keep the smaller key of the two banks. The key {|dphi|, position, slot} is unique per stored
  // hit, so the best hit does not depend on the bank or beat in which it arrives.
  logic       pick_bank1;
  logic       beat_found;
  logic [9:0] beat_key;
  logic [7:0] beat_offset;

  assign pick_bank1 = in_window[1] && (!in_window[0] || key_q[1] < key_q[0]);
  assign beat_found = |in_window;
  assign beat_key = pick_bank1 ? key_q[1] : key_q[0];
  assign beat_offset = pick_bank1 ? offset_q[1] : offset_q[0];

  // Merge with the running best, which the first beat drops
  logic       best_valid_q;
  logic [9:0] best_key_q;
  logic [7:0] best_offset_q;
  logic       keep_best;
  logic       next_valid;
  logic [9:0] next_key;
  logic [7:0] next_offset;

  // Compare the running best with both banks at once
  logic [1:0] best_below;
  logic       best_below_beat;

  assign best_below[0] = best_key_q < key_q[0];
  assign best_below[1] = best_key_q < key_q[1];
  assign best_below_beat = pick_bank1 ? best_below[1] : best_below[0];

  // Choose the running best or the beat
  assign keep_best = best_valid_q && !beat_first_q && (!beat_found || best_below_beat);
  assign next_valid = keep_best || beat_found;
  assign next_key = keep_best ? best_key_q : beat_key;
  assign next_offset = keep_best ? best_offset_q : beat_found ? beat_offset : 8'd0;

  // Stage 2: running best and result pulse
  logic best_enable;
  logic best_clock;

  assign best_enable = beat_valid_q || !rst_n;

  karst_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_enable),
    .scan_en (scan_en),
    .gclk    (best_clock)
  );

  always_ff @(posedge best_clock or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      best_offset_q <= 8'd0;
    end else begin
      best_valid_q <= next_valid;
      best_offset_q <= next_offset;
    end
  end

  always_ff @(posedge best_clock) begin
    best_key_q <= next_key;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= beat_valid_q && beat_last_q;
    end
  end

  assign matched = best_valid_q;
  assign residual = best_offset_q;

  // Check the gate against the load
  // The load next value is the running best's load written with a hold and no gate. The
  // gate must be open in every cycle in which that value differs from the register.
  logic [18:0] best_word;
  logic [18:0] best_load_next;

  assign best_word = {best_valid_q, best_key_q, best_offset_q};
  assign best_load_next = beat_valid_q ? {next_valid, next_key, next_offset} : best_word;

  a_best_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (best_load_next != best_word) |-> best_enable);

endmodule
