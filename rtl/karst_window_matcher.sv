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
  logic [1:0]       in_window;
  logic [1:0][9:0]  key;
  logic [1:0][7:0]  offset;
  logic [1:0][31:0] hit_word;
  logic [1:0]       hit_valid;
  logic [1:0]       hit_pos;
  logic [1:0][1:0]  hit_slot;

  assign hit_word = {hit1, hit0};
  assign hit_valid = {hit1_valid, hit0_valid};
  assign hit_pos = {hit1_pos, hit0_pos};
  assign hit_slot = {hit1_slot, hit0_slot};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [13:0] phi_offset;
    logic [13:0] phi_distance;
    logic [12:0] z_offset;
    logic [12:0] z_distance;
    logic        phi_inside;
    logic        z_inside;

    // Take the phi difference modulo one turn as signed 14 bits
    assign phi_offset = hit_word[bank][13:0] - centre;
    assign phi_distance = phi_offset[13] ? 14'(-phi_offset) : phi_offset;
    assign phi_inside = (phi_distance[13:7] == 7'd0) && (phi_distance[6:0] <= half_width);

    // Take the z difference as signed 13 bits
    assign z_offset = {hit_word[bank][25], hit_word[bank][25:14]} - {zc[11], zc};
    assign z_distance = z_offset[12] ? 13'(-z_offset) : z_offset;
    assign z_inside = (z_distance[12:8] == 5'd0) && (z_distance[7:0] <= wz);

    assign in_window[bank] = beat_valid && hit_valid[bank] && phi_inside && z_inside;
    assign key[bank] = {phi_distance[6:0], hit_pos[bank], hit_slot[bank]};
    assign offset[bank] = phi_offset[7:0];
  end

  // Stage 1, candidates of the beat
  logic            beat_valid_q;
  logic            beat_first_q;
  logic            beat_last_q;
  logic [1:0]      in_window_q;
  logic [9:0]      key_q [2];
  logic [7:0]      offset_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      in_window_q <= 2'b00;
    end else begin
      beat_valid_q <= beat_valid;
      beat_first_q <= beat_first;
      beat_last_q <= beat_last;
      in_window_q <= in_window;
    end
  end

  // Capture a bank's candidate only with a hit to compare, since the merge reads it
  // only when the hit lies in the window.
  for (genvar bank = 0; bank < 2; bank++) begin : g_candidate
    logic       candidate_enable;
    logic       candidate_clock;
    logic [9:0] candidate_key;
    logic [7:0] candidate_offset;

    assign candidate_enable = beat_valid && hit_valid[bank];

    karst_clock_gate u_candidate_gate (
      .clk     (clk),
      .enable  (candidate_enable),
      .scan_en (scan_en),
      .gclk    (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidate_key <= key[bank];
      candidate_offset <= offset[bank];
    end

    assign key_q[bank] = candidate_key;
    assign offset_q[bank] = candidate_offset;
  end

  // Keep the smaller key of the two banks. The key {|dphi|, position, slot} is unique per stored
  // hit, so the best hit does not depend on the bank or beat in which it arrives.
  logic       pick_bank1;
  logic       beat_found;
  logic [9:0] beat_key;
  logic [7:0] beat_offset;

  assign pick_bank1 = in_window_q[1] && (!in_window_q[0] || key_q[1] < key_q[0]);
  assign beat_found = |in_window_q;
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

  assign keep_best = best_valid_q && !beat_first_q && (!beat_found || best_key_q < beat_key);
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
