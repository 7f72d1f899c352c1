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

  // Reset cases as domain masks, bit 0 for rst_n and bit 1 for axi_rst_n
  localparam int CASE_COUNT = 3;
  localparam logic [1:0] CASE_DOMAINS [CASE_COUNT] = '{2'b01, 2'b10, 2'b11};
  localparam logic [1:0] NO_RESET = 2'b00;
  localparam int PRELOAD_COUNT = 2;

  typedef enum int {NOT_CHECKED, TAKES_RESET, KEEPS_VALUE} expectation_t;

  chain_cells_t preload [PRELOAD_COUNT];
  chain_cells_t reference [CASE_COUNT][PRELOAD_COUNT];
  chain_cells_t asynchronous;
  logic [1:0] reach [CHAIN_COUNT][LONGEST_CHAIN];
  expectation_t expectation [CASE_COUNT][CHAIN_COUNT][LONGEST_CHAIN];
  string cell_name [CHAIN_COUNT][LONGEST_CHAIN];
  int reset_errors = 0;

  function automatic string case_label(input logic [1:0] domains);
    case (domains)
      2'b01: return "rst_n";
      2'b10: return "axi_rst_n";
      2'b11: return "rst_n and axi_rst_n";
      default: return "no reset";
    endcase
  endfunction

  function automatic bit is_sync_stage(input int chain, input int position);
    for (int stage = 0; stage < SYNC_STAGE_COUNT; stage++) begin
      if (SYNC_STAGE_CHAIN[stage] == chain && SYNC_STAGE_POSITION[stage] == position) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pulse both clocks once
  task automatic pulse_clocks();
    #(SHIFT_PERIOD_NS / 4);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(SHIFT_PERIOD_NS / 2);
    clk = 1'b0;
    axi_clk = 1'b0;
    #(SHIFT_PERIOD_NS / 4);
  endtask

  // Set the synchronizer stages of a load
  // The stages of the domains in held_domains get 0 and all others 1, so that
  // at test_mode 0 those domains start in reset and at test_mode 1 only the
  // bypass can reset a domain.
  function automatic chain_cells_t with_sync_stages(input chain_cells_t load, input logic [1:0] held_domains);
    for (int stage = 0; stage < SYNC_STAGE_COUNT; stage++) begin
      load[SYNC_STAGE_CHAIN[stage]][SYNC_STAGE_POSITION[stage]] =
        !held_domains[CHAIN_DOMAIN[SYNC_STAGE_CHAIN[stage]]];
    end
    return load;
  endfunction

  // Shift a load into every chain and read the old contents at scan_out
  task automatic shift_load(input chain_cells_t load, output chain_cells_t unloaded);
    int position;
    for (int shifts = 0; shifts < LONGEST_CHAIN; shifts++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shifts < CHAIN_LENGTH[chain]) begin
          unloaded[chain][CHAIN_LENGTH[chain] - 1 - shifts] = scan_out[chain];
        end
        position = LONGEST_CHAIN - 1 - shifts;
        scan_in[chain] = position < CHAIN_LENGTH[chain] ? load[chain][position] : 1'b0;
      end
      pulse_clocks();
    end
  endtask

  // Hold the resets low over one capture edge
  // The pins fall after test_mode is set, so that a reference run at
  // test_mode 0 passes no reset through the bypass. The macro outputs are
  // held unknown over the edge, because the macro contents depend on what
  // earlier shifts wrote and would differ from run to run.
  task automatic capture_reset(input logic [1:0] domains, input logic bypass);
    scan_en = 1'b0;
    test_mode = bypass;
    hold_macro_outputs(1'b1);
    #(SHIFT_PERIOD_NS / 4);
    rst_n = !domains[0];
    axi_rst_n = !domains[1];
    pulse_clocks();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(SHIFT_PERIOD_NS / 4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    hold_macro_outputs(1'b0);
    #(SHIFT_PERIOD_NS / 4);
  endtask

  // Run one load and reset with the synchronizers in place
  task automatic run_reference(input int index, input int preload_index);
    chain_cells_t unloaded;
    $display("scan: reference, %s with test_mode at 0, preload %0d", case_label(CASE_DOMAINS[index]), preload_index);
    shift_load(with_sync_stages(preload[preload_index], CASE_DOMAINS[index]), unloaded);
    capture_reset(CASE_DOMAINS[index], 1'b0);
    sample_chain_cells(reference[index][preload_index]);
  endtask

  // Decide what each cell must read after each reset
  // A cell takes a reset in a case when a reset of that case reaches it in
  // the netlist and both preloads give it the same known value. A cell with a
  // reset keeps its value in another case when both preloads come back
  // unchanged there.
  task automatic classify_cells();
    bit takes_reset [CASE_COUNT];
    bit has_reset;
    bit kept;
    int unreset;
    int unsettled;
    int counts [CASE_COUNT][3];

    unreset = 0;
    unsettled = 0;
    counts = '{default: 0};
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (is_sync_stage(chain, position)) begin
          continue;
        end
        has_reset = 1'b0;
        for (int index = 0; index < CASE_COUNT; index++) begin
          takes_reset[index] = (reach[chain][position] & CASE_DOMAINS[index]) != 2'b00
                               && reference[index][0][chain][position] === reference[index][1][chain][position]
                               && !$isunknown(reference[index][0][chain][position]);
          has_reset |= takes_reset[index];
        end
        if (asynchronous[chain][position] && !takes_reset[CASE_COUNT - 1]) begin
          reset_errors++;
          if (reset_errors <= REPORT_LIMIT) begin
            $display("scan: %s has an asynchronous clear or set but no fixed value after %s",
                     cell_name[chain][position], case_label(CASE_DOMAINS[CASE_COUNT - 1]));
          end
        end
        for (int index = 0; index < CASE_COUNT; index++) begin
          kept = reference[index][0][chain][position] === preload[0][chain][position]
                 && reference[index][1][chain][position] === preload[1][chain][position];
          if (takes_reset[index]) begin
            expectation[index][chain][position] = TAKES_RESET;
          end else if (has_reset && kept) begin
            expectation[index][chain][position] = KEEPS_VALUE;
          end else begin
            expectation[index][chain][position] = NOT_CHECKED;
          end
          counts[index][expectation[index][chain][position]]++;
        end
        if (!has_reset && reach[chain][position] != 2'b00) begin
          unsettled++;
        end else if (!has_reset) begin
          unreset++;
        end
      end
    end

    for (int index = 0; index < CASE_COUNT; index++) begin
      $display("scan: %s: %0d cells take a reset value, %0d keep their value, %0d not checked",
               case_label(CASE_DOMAINS[index]), counts[index][TAKES_RESET], counts[index][KEEPS_VALUE],
               counts[index][NOT_CHECKED]);
      if (counts[index][TAKES_RESET] == 0) begin
        reset_errors++;
        $display("scan: no cell takes a reset value under %s", case_label(CASE_DOMAINS[index]));
      end
    end
    $display("scan: not checked: %0d cells without reset, %0d reached by a reset without a fixed value, %0d synchronizer stages",
             unreset, unsettled, SYNC_STAGE_COUNT);
  endtask

  // Compare the cells shifted out after a reset through the bypass
  task automatic check_reset(input int index, input int preload_index, input chain_cells_t unloaded);
    logic expected;
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (expectation[index][chain][position] == NOT_CHECKED) begin
          continue;
        end
        expected = reference[index][preload_index][chain][position];
        if (unloaded[chain][position] !== expected) begin
          failures++;
          if (failures <= REPORT_LIMIT) begin
            $display("scan: %s, preload %0d: chain %0d cell %0d (%s) reads %b, expected %b (%s)",
                     case_label(CASE_DOMAINS[index]), preload_index, chain, position,
                     cell_name[chain][position], unloaded[chain][position], expected,
                     expectation[index][chain][position] == TAKES_RESET ? "reset value" : "kept");
          end
        end
      end
    end
    $display("scan: %s through the bypass, preload %0d: %0d mismatches",
             case_label(CASE_DOMAINS[index]), preload_index, failures);
    reset_errors += failures;
  endtask

  // Build two random preloads, the second the complement of the first
  task automatic build_preloads();
    logic [15:0] lfsr;
    preload[0] = '{default: 1'b0};
    preload[1] = '{default: 1'b0};
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 16'h5a3c ^ (16'(chain) << 8);
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        preload[0][chain][position] = lfsr[0];
        preload[1][chain][position] = !lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  initial begin
    int measured;
    chain_cells_t unloaded;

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

    // Find the reset values with the synchronizers in place
    name_chain_cells(cell_name);
    mark_reset_cells(reach, asynchronous);
    build_preloads();
    for (int index = 0; index < CASE_COUNT; index++) begin
      for (int preload_index = 0; preload_index < PRELOAD_COUNT; preload_index++) begin
        run_reference(index, preload_index);
      end
    end
    classify_cells();

    // Reset each case through the bypass and shift every chain out
    // Each shift-out is also the shift-in of the next preload.
    for (int step = 0; step <= CASE_COUNT * PRELOAD_COUNT; step++) begin
      shift_load(with_sync_stages(preload[step % PRELOAD_COUNT], NO_RESET), unloaded);
      if (step > 0) begin
        check_reset((step - 1) / PRELOAD_COUNT, (step - 1) % PRELOAD_COUNT, unloaded);
      end
      if (step < CASE_COUNT * PRELOAD_COUNT) begin
        $display("scan: %s with test_mode at 1, preload %0d", case_label(CASE_DOMAINS[step / PRELOAD_COUNT]),
                 step % PRELOAD_COUNT);
        capture_reset(CASE_DOMAINS[step / PRELOAD_COUNT], 1'b1);
      end
    end
    $display("scan: %0d failed reset checks", reset_errors);
    if (reset_errors != 0) begin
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
