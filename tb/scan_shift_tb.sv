// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int WALK_SPAN = 64;
  localparam int CELL_CHECK_INTERVAL = 64;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Shift mode with both resets released
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;

  karst_roi dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .trk_valid(1'b0),
    .trk_ready(),
    .trk_data(64'd0),
    .trk_event(4'd0),
    .trk_last(1'b0),
    .hit_valid(1'b0),
    .hit_ready(),
    .hit_data(40'd0),
    .hit_event(4'd0),
    .hit_last(1'b0),
    .roi_valid(),
    .roi_ready(1'b1),
    .roi_data(),
    .ref_valid(),
    .ref_ready(1'b1),
    .ref_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cell_errors = 0;
  int cells_checked = 0;

  // Compare one scan cell with the bit shifted into it
  // The cells are also read against the chain list, because two cells
  // exchanged within a chain still shift correctly at the ports.
  task automatic check_cell(input int chain, input int position, input int shifts, input logic value);
    int index;
    index = shifts - 1 - position;
    if (index < 0) begin
      return;
    end
    cells_checked++;
    if (value !== pattern_bit(chain, index)) begin
      cell_errors++;
      if (cell_errors <= REPORT_LIMIT) begin
        $display("scan: chain %0d cell %0d holds %b after %0d shifts, expected %b",
                 chain, position, value, shifts, pattern_bit(chain, index));
      end
    end
  endtask

  `include "scan_chains.svh"

  localparam int ALTERNATING_SPAN = LONGEST_CHAIN + 16;
  localparam int RANDOM_SPAN = LONGEST_CHAIN + 16;
  localparam int PATTERN_LENGTH = WALK_SPAN + ALTERNATING_SPAN + RANDOM_SPAN;
  localparam int SHIFTS = PATTERN_LENGTH + LONGEST_CHAIN;

  // Build the pattern of each chain
  // Each chain gets its walking one at its own position and its own random
  // bits, so that two chains exchanged at their ports do not pass.
  logic pattern [CHAIN_COUNT][SHIFTS];

  function automatic int walk_position(input int chain);
    return 8 + 4 * chain;
  endfunction

  function automatic logic pattern_bit(input int chain, input int index);
    return pattern[chain][index];
  endfunction

  task automatic build_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) << 4);
      for (int index = 0; index < SHIFTS; index++) begin
        if (index < WALK_SPAN) begin
          pattern[chain][index] = (index == walk_position(chain));
        end else if (index < WALK_SPAN + ALTERNATING_SPAN) begin
          pattern[chain][index] = index[0];
        end else if (index < PATTERN_LENGTH) begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          pattern[chain][index] = 1'b0;
        end
      end
    end
  endtask

  int first_one [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // Check the scan outputs after a number of shifts
  task automatic check_outputs(input int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (first_one[chain] < 0 && scan_out[chain] === 1'b1) begin
        first_one[chain] = shifts;
      end
      if (shifts >= CHAIN_LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== pattern_bit(chain, shifts - CHAIN_LENGTH[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("scan: scan_out[%0d] is %b after %0d shifts, expected %b",
                     chain, scan_out[chain], shifts,
                     pattern_bit(chain, shifts - CHAIN_LENGTH[chain]));
          end
        end
      end
    end
  endtask

  initial begin
    int measured;

    build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_one[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      $display("scan: chain %0d, %0d cells expected", chain, CHAIN_LENGTH[chain]);
    end
    $timeformat(-9, 0, " ns", 0);
    $display("scan: %0d shifts at %0.1f ns with scan_en and test_mode at 1", SHIFTS, SHIFT_PERIOD_NS);

    // Let the clock gate latches open
    #(SHIFT_PERIOD_NS);

    // Shift both clocks together
    for (int shifts = 0; shifts < SHIFTS; shifts++) begin
      check_outputs(shifts);
      if (shifts % CELL_CHECK_INTERVAL == 0) begin
        check_chain_cells(shifts);
      end
      if (shifts % 1000 == 0) begin
        $display("scan: %0d shifts done at %0t", shifts, $time);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern_bit(chain, shifts);
      end
      #(SHIFT_PERIOD_NS / 4);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
      #(SHIFT_PERIOD_NS / 4);
    end
    check_outputs(SHIFTS);
    check_chain_cells(SHIFTS);

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measured = first_one[chain] < 0 ? -1 : first_one[chain] - walk_position(chain);
      $display("scan: chain %0d length %0d (expected %0d), %0d bits compared, %0d mismatches",
               chain, measured, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (measured != CHAIN_LENGTH[chain] || mismatches[chain] != 0 || compared[chain] == 0) begin
        errors++;
      end
    end
    $display("scan: %0d cell values compared with the chain list, %0d mismatches", cells_checked, cell_errors);
    if (cell_errors != 0 || cells_checked == 0) begin
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan: %0d failed checks", errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
