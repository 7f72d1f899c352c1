// Karst-ROI top-level testbench

`timescale 1ns/1ps

module karst_roi_tb;

  localparam int MAX_TRACKS = 1024;
  localparam int MAX_HITS = 8192;
  localparam int MAX_ROI = 4096;
  localparam int MAX_REFINED = 1024;
  localparam int MAX_SYNCS = 64;
  localparam int MAX_CHECKPOINTS = 16;
  localparam int MAX_WRITES = 64;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int WAIT_CYCLES = 8000;
  localparam int REPORT_LIMIT = 12;

  // Clock edges from a reset pin to quiet ports (two synchronizer stages and the port register)
  localparam int CORE_SETTLE = 4;
  localparam int AXI_SETTLE = 4;

  // Four tracks that each read two full bins of one macro take 4 x 8 pass-one beats, one burst
  // at a time, so their half cannot return sooner after the last hit of their event
  localparam int FULL_SETS_BEATS = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [11:0] ADDR_RADIUS = 12'h010;
  localparam logic [11:0] ADDR_PHI_WINDOW = 12'h020;
  localparam logic [11:0] ADDR_Z_WINDOW = 12'h030;
  localparam logic [11:0] ADDR_REFIT = 12'h040;
  localparam logic [11:0] ADDR_MIN_MATCH = 12'h050;
  localparam logic [11:0] ADDR_TRACK_COUNT = 12'h060;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h064;
  localparam logic [11:0] ADDR_TRACK_DROPS = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h4B52_4F49;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  // Clocks and resets

  real period_ns;
  longint period_ps;
  longint high_ps;
  longint low_ps;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Ports

  logic trk_valid = 1'b0;
  logic trk_ready;
  logic [63:0] trk_data = '0;
  logic [3:0] trk_event = '0;
  logic trk_last = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [39:0] hit_data = '0;
  logic [3:0] hit_event = '0;
  logic hit_last = 1'b0;
  logic roi_valid;
  logic roi_ready = 1'b0;
  logic [47:0] roi_data;
  logic ref_valid;
  logic ref_ready = 1'b0;
  logic [95:0] ref_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  karst_roi dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_event(trk_event),
    .trk_last(trk_last),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_event(hit_event),
    .hit_last(hit_last),
    .roi_valid(roi_valid),
    .roi_ready(roi_ready),
    .roi_data(roi_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files

  string test_name;
  logic [87:0] track_memory [0:MAX_TRACKS];
  logic [63:0] hit_memory [0:MAX_HITS];
  logic [63:0] roi_memory [0:MAX_ROI];
  logic [111:0] refined_memory [0:MAX_REFINED];
  logic [63:0] sync_memory [0:MAX_SYNCS];
  logic [127:0] counter_memory [0:MAX_CHECKPOINTS];
  logic [47:0] config_memory [0:MAX_WRITES];
  int track_total;
  int hit_total;
  int roi_total;
  int refined_total;
  int sync_total;
  int checkpoint_total;
  int write_total;

  // Run state

  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  longint axi_cycle = 0;
  bit started = 1'b0;
  bit core_in_reset = 1'b1;
  bit axi_in_reset = 1'b1;
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  int core_reset_pin_axi_edges = 0;
  int segment = 0;

  bit finished = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 4 * REPORT_LIMIT && !finished)
      $display("ERROR %.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic int signed event_distance(logic [3:0] a, logic [3:0] b);
    logic [3:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  function automatic string roi_text(logic [47:0] word);
    return $sformatf("event %0d layer %0d phi2 %0d w2 %0d zc %0d wz %0d",
                     word[47:44], word[43:42], word[41:28], word[27:20],
                     $signed(word[19:8]), word[7:0]);
  endfunction

  function automatic string refined_text(logic [95:0] word);
    return $sformatf("event %0d m1 %b quality %0d cot %0d z0 %0d curv %0d phi0 %0d residuals %0d %0d %0d %0d",
                     word[95:92], word[91:88], word[87:80], $signed(word[79:66]),
                     $signed(word[65:54]), $signed(word[53:40]), word[39:24],
                     $signed(word[5:0]), $signed(word[11:6]), $signed(word[17:12]),
                     $signed(word[23:18]));
  endfunction

  // Read the case files

  task automatic load_memory_check(string name, int count, int limit);
    if (count > limit) begin
      fail($sformatf("%s holds %0d entries, the bench takes %0d", name, count, limit));
      finish_run_now();
    end
  endtask

  task automatic load_case();
    string folder;
    string path;
    int handle;
    string names [7];
    folder = {"tests/cases/", test_name, "/"};
    names = '{"tracks.hex", "hits.hex", "roi.hex", "ref.hex", "sync.hex", "counters.hex", "config.hex"};
    foreach (names[index]) begin
      path = {folder, names[index]};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail({"cannot open ", path});
        finish_run_now();
      end
      $fclose(handle);
    end
    $readmemh({folder, "tracks.hex"}, track_memory);
    $readmemh({folder, "hits.hex"}, hit_memory);
    $readmemh({folder, "roi.hex"}, roi_memory);
    $readmemh({folder, "ref.hex"}, refined_memory);
    $readmemh({folder, "sync.hex"}, sync_memory);
    $readmemh({folder, "counters.hex"}, counter_memory);
    $readmemh({folder, "config.hex"}, config_memory);
    track_total = int'(track_memory[0]);
    hit_total = int'(hit_memory[0]);
    roi_total = int'(roi_memory[0]);
    refined_total = int'(refined_memory[0]);
    sync_total = int'(sync_memory[0]);
    checkpoint_total = int'(counter_memory[0]);
    write_total = int'(config_memory[0]);
    load_memory_check("tracks.hex", track_total, MAX_TRACKS);
    load_memory_check("hits.hex", hit_total, MAX_HITS);
    load_memory_check("roi.hex", roi_total, MAX_ROI);
    load_memory_check("ref.hex", refined_total, MAX_REFINED);
    load_memory_check("sync.hex", sync_total, MAX_SYNCS);
    load_memory_check("counters.hex", checkpoint_total, MAX_CHECKPOINTS);
    load_memory_check("config.hex", write_total, MAX_WRITES);
    if (sync_total == 0 || checkpoint_total == 0) begin
      fail({"case ", test_name, " has no sync point or no counter checkpoint"});
      finish_run_now();
    end
    $display("case %s: %0d tracks, %0d hits, %0d ROI records, %0d refined tracks, %0d sync points",
             test_name, track_total, hit_total, roi_total, refined_total, sync_total);
  endtask

  function automatic int sync_track(int index);
    return int'(sync_memory[index + 1][63:48]);
  endfunction

  function automatic int sync_hit(int index);
    return int'(sync_memory[index + 1][47:32]);
  endfunction

  function automatic int sync_roi(int index);
    return int'(sync_memory[index + 1][31:16]);
  endfunction

  function automatic int sync_refined(int index);
    return int'(sync_memory[index + 1][15:0]);
  endfunction

  function automatic logic [31:0] configured(logic [11:0] address, logic [31:0] default_value);
    logic [31:0] value;
    value = default_value;
    for (int index = 1; index <= write_total; index++)
      if (config_memory[index][43:32] == address)
        value = config_memory[index][31:0];
    return value;
  endfunction

  // Clock generation

  realtime clk_rise_time = -1.0;
  realtime axi_edge_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.475;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Put every axi_clk edge 0.5 ns behind a clk rising edge, inside the accepted 0.27 to 0.81 ns
  initial begin
    forever begin
      @(posedge clk);
      #0.5;
      axi_edge_time = $realtime;
      axi_clk = ~axi_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // Sample outputs mid-cycle

  // Outputs come from registers, so their mid-cycle values are the ones the next edge takes.
  // Sampling here keeps the bench free of races with zero-delay netlists.
  logic trk_ready_s = 1'b0;
  logic hit_ready_s = 1'b0;
  logic roi_valid_s = 1'b0;
  logic [47:0] roi_data_s = '0;
  logic ref_valid_s = 1'b0;
  logic [95:0] ref_data_s = '0;
  logic awready_s = 1'b0;
  logic wready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic [1:0] bresp_s = '0;
  logic arready_s = 1'b0;
  logic rvalid_s = 1'b0;
  logic [31:0] rdata_s = '0;
  logic [1:0] rresp_s = '0;

  always @(negedge clk) begin
    trk_ready_s <= trk_ready;
    hit_ready_s <= hit_ready;
    roi_valid_s <= roi_valid;
    roi_data_s <= roi_data;
    ref_valid_s <= ref_valid;
    ref_data_s <= ref_data;
    if (started && !core_in_reset) begin
      if ($isunknown({trk_ready, hit_ready, roi_valid, ref_valid}))
        fail("unknown value on trk_ready, hit_ready, roi_valid or ref_valid");
      if (roi_valid === 1'b1 && $isunknown(roi_data))
        fail("unknown bits in roi_data while roi_valid");
      if (ref_valid === 1'b1 && $isunknown(ref_data))
        fail("unknown bits in ref_data while ref_valid");
    end
  end

  always @(negedge axi_clk) begin
    awready_s <= s_axi_awready;
    wready_s <= s_axi_wready;
    bvalid_s <= s_axi_bvalid;
    bresp_s <= s_axi_bresp;
    arready_s <= s_axi_arready;
    rvalid_s <= s_axi_rvalid;
    rdata_s <= s_axi_rdata;
    rresp_s <= s_axi_rresp;
    if (started && !axi_in_reset
        && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("unknown value on an AXI ready or valid output");
  end

  // Outputs change only at clock edges

  always @(trk_ready or hit_ready or roi_valid or ref_valid)
    if (started && $realtime != clk_rise_time)
      fail($sformatf("trk_ready %b hit_ready %b roi_valid %b ref_valid %b changed between clk edges",
                     trk_ready, hit_ready, roi_valid, ref_valid));

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid)
    if (started && $realtime != axi_edge_time)
      fail("an AXI ready or valid output changed between axi_clk edges");

  // Reset monitors

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (!rst_n && core_reset_edges >= CORE_SETTLE) begin
      if (trk_ready_s || hit_ready_s)
        fail($sformatf("trk_ready %b hit_ready %b in core reset", trk_ready_s, hit_ready_s));
      if (roi_valid_s || ref_valid_s)
        fail($sformatf("roi_valid %b ref_valid %b in core reset", roi_valid_s, ref_valid_s));
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
    core_reset_pin_axi_edges <= rst_n ? 0 : core_reset_pin_axi_edges + 1;
    if (!axi_rst_n && axi_reset_edges >= AXI_SETTLE
        && (awready_s || wready_s || arready_s || bvalid_s || rvalid_s))
      fail("AXI ready or valid output high in AXI reset");
    if (!rst_n && core_reset_pin_axi_edges >= AXI_SETTLE && arready_s)
      fail("s_axi_arready high while the core is in reset");
  end

  // Track source

  int track_next = 0;
  int track_limit = 0;
  longint track_due = 0;
  int tracks_since_reset = 0;
  longint track_first_edge = -1;
  longint track_last_edge = -1;
  int tracks_measured = 0;
  bit latency_armed = 1'b0;
  bit latency_pending = 1'b0;
  longint latency_start = 0;
  longint latency_worst = -1;
  int latency_samples = 0;
  logic [3:0] writer_event = '0;
  bit writer_known = 1'b0;
  int advance_stall_edges = 0;

  function automatic logic [87:0] track_entry(int index);
    return track_memory[index + 1];
  endfunction

  task automatic offer_track(int index);
    logic [87:0] entry;
    entry = track_entry(index);
    trk_valid <= 1'b1;
    trk_data <= entry[63:0];
    trk_event <= entry[67:64];
    trk_last <= entry[68];
  endtask

  always @(posedge clk) begin
    logic [87:0] entry;
    bit accepted;
    accepted = trk_valid && trk_ready_s;
    if (accepted) begin
      entry = track_entry(track_next);
      if (!rst_n && core_reset_edges >= CORE_SETTLE)
        fail("track accepted while the core is in reset");
      // The event of the last hit taken stands for the event being written, which is never newer
      if (writer_known && event_distance(entry[67:64], writer_event) > 6)
        fail($sformatf("track of event %0d accepted while hits of event %0d are written",
                       entry[67:64], writer_event));
      if (entry[63:56] != 8'd0)
        tracks_since_reset++;
      if (track_first_edge < 0)
        track_first_edge = cycle;
      track_last_edge = cycle;
      tracks_measured++;
      if (latency_armed && !latency_pending && entry[63:56] != 8'd0) begin
        latency_pending = 1'b1;
        latency_start = cycle;
      end
      track_next++;
      if (track_next < track_total)
        track_due = track_due + longint'(track_entry(track_next)[87:72]);
    end else if (trk_valid && writer_known
                 && event_distance(trk_event, writer_event) >= 7) begin
      advance_stall_edges++;
    end

    // Rebase the schedule while stopped at a sync point
    if (track_next >= track_limit)
      track_due = cycle + 1;

    if ((!trk_valid || accepted) && track_next < track_limit && track_due <= cycle + 1)
      offer_track(track_next);
    else if (accepted)
      trk_valid <= 1'b0;
  end

  // Hit source

  int hit_next = 0;
  int hit_limit = 0;
  longint hit_due = 0;
  int hits_since_reset = 0;
  longint hit_first_edge = -1;
  longint hit_last_edge = -1;
  int hits_measured = 0;
  longint hit_edges [0:MAX_HITS];

  function automatic logic [63:0] hit_entry(int index);
    return hit_memory[index + 1];
  endfunction

  task automatic offer_hit(int index);
    logic [63:0] entry;
    entry = hit_entry(index);
    hit_valid <= 1'b1;
    hit_data <= entry[39:0];
    hit_event <= entry[43:40];
    hit_last <= entry[44];
  endtask

  always @(posedge clk) begin
    logic [63:0] entry;
    bit accepted;
    accepted = hit_valid && hit_ready_s;
    if (accepted) begin
      entry = hit_entry(hit_next);
      if (!rst_n && core_reset_edges >= CORE_SETTLE)
        fail("hit accepted while the core is in reset");
      if (entry[31:26] != 6'd0)
        hits_since_reset++;
      writer_event = entry[43:40];
      writer_known = 1'b1;
      if (hit_first_edge < 0)
        hit_first_edge = cycle;
      hit_last_edge = cycle;
      hits_measured++;
      hit_edges[hit_next] = cycle;
      hit_next++;
      if (hit_next < hit_total)
        hit_due = hit_due + longint'(hit_entry(hit_next)[63:48]);
    end

    if (hit_next >= hit_limit)
      hit_due = cycle + 1;

    if ((!hit_valid || accepted) && hit_next < hit_limit && hit_due <= cycle + 1)
      offer_hit(hit_next);
    else if (accepted)
      hit_valid <= 1'b0;
  end

  // Output sinks

  int roi_mode = READY_HIGH;
  int refined_mode = READY_HIGH;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic bit next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  function automatic logic ready_pattern(int mode, logic current);
    case (mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return next_random();
      READY_TOGGLE: return ~current;
      default: return 1'b1;
    endcase
  endfunction

  // Scoreboard

  // The expected lists carry the segment (the stretch between core resets) of every entry.
  // Outputs still inside the engine when rst_n is asserted are lost, so before a core reset
  // the outputs must be a prefix of the segment's list; when rst_n is released the
  // scoreboard moves to the first entry of the next segment, whose outputs must then
  // match exactly and completely. No other output is ever skipped.
  int roi_position = 0;
  int refined_position = 0;
  int roi_seen = 0;
  int refined_seen = 0;
  int roi_errors = 0;
  int refined_errors = 0;
  bit roi_hold = 1'b0;
  logic [47:0] roi_held = '0;
  bit refined_hold = 1'b0;
  logic [95:0] refined_held = '0;
  int refined_stalled_edges = 0;

  function automatic int entry_segment_roi(int index);
    return int'(roi_memory[index + 1][63:56]);
  endfunction

  function automatic int entry_segment_refined(int index);
    return int'(refined_memory[index + 1][111:104]);
  endfunction

  // Judge outputs only once the first core reset has acted, because a netlist
  // can start with its output registers at any value
  logic outputs_armed = 1'b0;
  always @(posedge rst_n) outputs_armed <= 1'b1;

  always @(posedge clk) begin
    logic [47:0] expected_roi;
    logic [95:0] expected_refined;

    // Compare ROI records
    if (outputs_armed && roi_valid_s && roi_ready) begin
      roi_seen++;
      if (latency_pending) begin
        latency_pending = 1'b0;
        latency_samples++;
        if (cycle - latency_start > latency_worst)
          latency_worst = cycle - latency_start;
        $display("  roi latency %0d cycles (track accepted at cycle %0d)", cycle - latency_start, latency_start);
      end
      if (roi_position >= roi_total || entry_segment_roi(roi_position) != segment) begin
        roi_errors++;
        fail($sformatf("unexpected ROI record %0d: %h (%s)", roi_seen, roi_data_s, roi_text(roi_data_s)));
      end else begin
        expected_roi = roi_memory[roi_position + 1][47:0];
        checks++;
        if (roi_data_s !== expected_roi) begin
          roi_errors++;
          if (roi_errors <= REPORT_LIMIT)
            fail($sformatf("ROI record %0d: expected %h (%s) seen %h (%s)", roi_position,
                           expected_roi, roi_text(expected_roi), roi_data_s, roi_text(roi_data_s)));
          else
            errors++;
        end
        roi_position++;
      end
    end

    // Compare refined tracks
    if (outputs_armed && ref_valid_s && ref_ready) begin
      refined_seen++;
      if (refined_position >= refined_total || entry_segment_refined(refined_position) != segment) begin
        refined_errors++;
        fail($sformatf("unexpected refined track %0d: %h (%s)", refined_seen, ref_data_s,
                       refined_text(ref_data_s)));
      end else begin
        expected_refined = refined_memory[refined_position + 1][95:0];
        checks++;
        if (ref_data_s !== expected_refined) begin
          refined_errors++;
          if (refined_errors <= REPORT_LIMIT)
            fail($sformatf("refined track %0d: expected %h (%s) seen %h (%s)", refined_position,
                           expected_refined, refined_text(expected_refined), ref_data_s,
                           refined_text(ref_data_s)));
          else
            errors++;
        end
        refined_position++;
      end
    end

    // Hold valid and data until taken
    if (started && rst_n && core_reset_edges == 0) begin
      if (roi_hold && !(roi_valid_s && roi_data_s === roi_held))
        fail("roi_valid fell or roi_data changed before the record was taken");
      if (refined_hold && !(ref_valid_s && ref_data_s === refined_held))
        fail("ref_valid fell or ref_data changed before the track was taken");
    end
    roi_hold = rst_n && roi_valid_s && !roi_ready;
    roi_held = roi_data_s;
    refined_hold = rst_n && ref_valid_s && !ref_ready;
    refined_held = ref_data_s;
    if (ref_valid_s && !ref_ready)
      refined_stalled_edges++;

    roi_ready <= ready_pattern(roi_mode, roi_ready);
    ref_ready <= ready_pattern(refined_mode, ref_ready);
  end

  // Sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic release_to(int index);
    if (index >= sync_total) begin
      fail($sformatf("sync point %0d does not exist", index));
      return;
    end
    @(posedge clk);
    track_limit = sync_track(index);
    hit_limit = sync_hit(index);
    $display("cycle %0d: sources run to sync point %0d (track %0d, hit %0d)",
             cycle, index, track_limit, hit_limit);
  endtask

  task automatic wait_sources(int index);
    int waited;
    waited = 0;
    while ((track_next < sync_track(index) || hit_next < sync_hit(index)) && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_CYCLES) begin
      fail($sformatf("sources stuck before sync point %0d: track %0d of %0d, hit %0d of %0d",
                     index, track_next, sync_track(index), hit_next, sync_hit(index)));
      abort_run();
    end
  endtask

  task automatic wait_outputs(int index);
    int waited;
    waited = 0;
    while ((roi_position < sync_roi(index) || refined_position < sync_refined(index))
           && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_CYCLES) begin
      fail($sformatf("outputs stuck before sync point %0d: ROI %0d of %0d, refined %0d of %0d",
                     index, roi_position, sync_roi(index), refined_position, sync_refined(index)));
      abort_run();
    end
    $display("cycle %0d: outputs complete to sync point %0d (%0d ROI records, %0d refined tracks)",
             cycle, index, roi_position, refined_position);
  endtask

  task automatic run_phase(int index);
    release_to(index);
    wait_sources(index);
    wait_outputs(index);
  endtask

  // Put a reset pin change 30% into the clk cycle, away from every edge
  task automatic mid_cycle();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic core_reset_begin();
    mid_cycle();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    $display("cycle %0d: rst_n asserted", cycle);
  endtask

  task automatic core_reset_end();
    mid_cycle();
    rst_n = 1'b1;
    segment++;
    while (roi_position < roi_total && entry_segment_roi(roi_position) < segment)
      roi_position++;
    while (refined_position < refined_total && entry_segment_refined(refined_position) < segment)
      refined_position++;
    tracks_since_reset = 0;
    hits_since_reset = 0;
    writer_known = 1'b0;
    core_in_reset = 1'b0;
    $display("cycle %0d: rst_n released, scoreboard at ROI %0d and refined %0d of segment %0d",
             cycle, roi_position, refined_position, segment);
  endtask

  // AXI master

  longint write_accept_edge = -1;
  longint write_accept_cycle = -1;
  longint read_accept_edge = -1;
  longint read_accept_cycle = -1;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_before;
    bit data_before;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'bxx;
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    forever begin
      @(posedge axi_clk);
      waited++;
      address_before = address_done;
      data_before = data_done;
      if (s_axi_awvalid && awready_s) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && wready_s) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (address_done && data_done && !(address_before && data_before)) begin
        write_accept_edge = axi_cycle;
        write_accept_cycle = cycle;
      end
      if (bvalid_s) begin
        if (!(address_before && data_before))
          fail($sformatf("bvalid before the write to %h was accepted", address));
        response = bresp_s;
        break;
      end
      if (waited > 200) begin
        fail($sformatf("AXI write to %h got no response", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit address_before;
    int waited;
    address_done = 1'b0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    forever begin
      @(posedge axi_clk);
      waited++;
      address_before = address_done;
      if (s_axi_arvalid && arready_s) begin
        address_done = 1'b1;
        read_accept_edge = axi_cycle;
        read_accept_cycle = cycle;
        s_axi_arvalid <= 1'b0;
      end
      if (rvalid_s) begin
        if (!address_before)
          fail($sformatf("rvalid before the read of %h was accepted", address));
        data = rdata_s;
        response = rresp_s;
        break;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of %h got no response", address));
        s_axi_arvalid <= 1'b0;
        break;
      end
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response === expected_response,
          $sformatf("write %h to %h: response %b, expected %b", data, address, response, expected_response));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(data === expected && response === expected_response,
          $sformatf("read %h: %h with response %b, expected %h with %b", address, data, response,
                    expected, expected_response));
  endtask

  task automatic read_counters(output logic [31:0] values [4]);
    logic [1:0] response;
    for (int index = 0; index < 4; index++) begin
      axi_read(ADDR_TRACK_COUNT + 12'(4 * index), values[index], response);
      check(response === OKAY, $sformatf("counter read %0d: response %b", index, response));
    end
  endtask

  function automatic logic [31:0] checkpoint_value(int checkpoint, int index);
    return counter_memory[checkpoint + 1][127 - 32 * index -: 32];
  endfunction

  task automatic expect_counters(int checkpoint, logic [31:0] base [4]);
    logic [31:0] values [4];
    string names [4];
    names = '{"TRACK_COUNT", "HIT_COUNT", "HIT_DROPS", "TRACK_DROPS"};
    read_counters(values);
    for (int index = 0; index < 4; index++)
      check(values[index] === base[index] + checkpoint_value(checkpoint, index),
            $sformatf("%s %0d, expected %0d", names[index], values[index],
                      base[index] + checkpoint_value(checkpoint, index)));
    $display("counters: TRACK_COUNT %0d HIT_COUNT %0d HIT_DROPS %0d TRACK_DROPS %0d",
             values[0], values[1], values[2], values[3]);
  endtask

  task automatic expect_idle();
    wait_cycles(60);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
  endtask

  // Read TRACK_DROPS from the last hit of an event with four full read sets until its half may
  // have returned. A drop that waits for that half must not show in any of these reads.
  task automatic expect_drops_held(longint last_hit, logic [31:0] baseline);
    logic [31:0] data;
    logic [1:0] response;
    int reads;
    int late_reads;
    reads = 0;
    late_reads = 0;
    while (cycle <= last_hit + FULL_SETS_BEATS) begin
      read_accept_cycle = -1;
      axi_read(ADDR_TRACK_DROPS, data, response);
      if (read_accept_cycle <= last_hit + FULL_SETS_BEATS) begin
        reads++;
        if (read_accept_cycle > last_hit + FULL_SETS_BEATS / 2)
          late_reads++;
        check(response === OKAY && data === baseline,
              $sformatf("TRACK_DROPS %0d read %0d cycles after the last hit of the held half, expected %0d",
                        data, read_accept_cycle - last_hit, baseline));
      end
    end
    check(late_reads > 0, "no TRACK_DROPS read in the second half of the pass-one reads");
    $display("cycle %0d: TRACK_DROPS read %0d times while the half was held", cycle, reads);
  endtask

  // Start and end of a run

  task automatic start_run();
    logic [1:0] response;
    load_case();
    started = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    started = 1'b1;
    mid_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_in_reset = 1'b0;
    axi_in_reset = 1'b0;
    wait_cycles(8);
    for (int index = 1; index <= write_total; index++) begin
      axi_write(config_memory[index][43:32], config_memory[index][31:0], 4'hF, response);
      check(response === OKAY, $sformatf("configuration write to %h: response %b",
                                         config_memory[index][43:32], response));
    end
    if (write_total > 0)
      $display("cycle %0d: %0d configuration writes done", cycle, write_total);
    roi_mode = READY_HIGH;
    refined_mode = READY_HIGH;
  endtask

  task automatic finish_run_now();
    $display("%0d checks, %0d errors", checks, errors);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // Show where the engine stopped, then end the run
  task automatic abort_run();
    logic [31:0] values [4];
    $display("run stopped: %0d of %0d tracks and %0d of %0d hits taken, %0d ROI records and %0d refined tracks seen",
             track_next, track_total, hit_next, hit_total, roi_seen, refined_seen);
    if (axi_rst_n) begin
      read_counters(values);
      $display("counters: TRACK_COUNT %0d HIT_COUNT %0d HIT_DROPS %0d TRACK_DROPS %0d",
               values[0], values[1], values[2], values[3]);
    end
    finish_run_now();
  endtask

  task automatic finish_run(int checkpoint, logic [31:0] base [4]);
    wait_outputs(sync_total - 1);
    wait_cycles(200);
    check(roi_position == roi_total,
          $sformatf("scoreboard at ROI record %0d of %0d", roi_position, roi_total));
    check(refined_position == refined_total,
          $sformatf("scoreboard at refined track %0d of %0d", refined_position, refined_total));
    expect_counters(checkpoint, base);
    expect_idle();
    $display("ROI records %0d, refined tracks %0d, %0d ROI and %0d refined mismatches",
             roi_seen, refined_seen, roi_errors, refined_errors);
    finish_run_now();
  endtask

  // Watchdog

  initial begin
    #1;
    wait (period_ps > 0);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run_now();
  end

  // Runs

  logic [31:0] zero [4] = '{0, 0, 0, 0};

  task automatic run_workload();
    release_to(0);
    wait_sources(0);
    $display("FIGURE track_interval %.3f", real'(track_last_edge - track_first_edge) / real'(tracks_measured - 1));
    $display("FIGURE hit_interval %.3f", real'(hit_last_edge - hit_first_edge) / real'(hits_measured - 1));
    wait_outputs(0);
    finish_run(0, zero);
  endtask

  task automatic run_latency();
    latency_armed = 1'b1;
    for (int index = 0; index + 1 < sync_total; index += 2) begin
      run_phase(index);
      wait_cycles(40);
      run_phase(index + 1);
      wait_cycles(20);
    end
    check(latency_samples == sync_total / 2,
          $sformatf("%0d latency samples, expected %0d", latency_samples, sync_total / 2));
    $display("FIGURE roi_latency %0d", latency_worst);
    finish_run(0, zero);
  endtask

  task automatic run_core_reset();
    logic [31:0] radius;
    logic [1:0] response;
    bit roi_pending;
    bit refined_pending;
    run_phase(0);

    // Stall both outputs so records wait at the pins when the reset comes
    roi_mode = READY_LOW;
    refined_mode = READY_LOW;
    release_to(1);
    wait_sources(1);
    for (int waited = 0; waited < 150 && !(roi_valid_s && ref_valid_s); waited++)
      @(posedge clk);
    @(negedge clk);
    roi_pending = roi_valid;
    refined_pending = ref_valid;
    $display("at the reset: trk_ready %b hit_ready %b roi_valid %b ref_valid %b",
             trk_ready, hit_ready, roi_valid, ref_valid);
    check(roi_pending && refined_pending, "no ROI record or refined track waiting when rst_n falls");
    core_reset_begin();

    // Offer transfers during the reset; none may be taken
    wait_cycles(8);
    release_to(2);
    roi_mode = READY_HIGH;
    refined_mode = READY_HIGH;
    wait_cycles(20);
    core_reset_end();

    // Read configuration in the first axi_clk cycle after the reset
    axi_read(ADDR_RADIUS, radius, response);
    check(radius === configured(ADDR_RADIUS, 32'd400) && response === OKAY,
          $sformatf("RADIUS_0 after core reset %0d, expected the configured %0d", radius,
                    configured(ADDR_RADIUS, 32'd400)));
    wait_sources(2);
    finish_run(0, zero);
  endtask

  task automatic run_axi_reset();
    int start;
    run_phase(0);

    // Reset the AXI domain while hits stream and no track is in flight
    start = hit_next;
    release_to(1);
    while (hit_next < start + 20)
      @(posedge clk);
    @(posedge axi_clk);
    #(period_ns * 0.6);
    axi_rst_n = 1'b0;
    axi_in_reset = 1'b1;
    $display("cycle %0d: axi_rst_n asserted", cycle);
    repeat (12) @(posedge axi_clk);
    #(period_ns * 0.6);
    axi_rst_n = 1'b1;
    axi_in_reset = 1'b0;
    $display("cycle %0d: axi_rst_n released", cycle);

    // Read the reset values, the first in the first axi_clk cycle after the reset
    expect_read(ADDR_RADIUS, 32'd400, OKAY);
    expect_read(ADDR_RADIUS + 12'h4, 32'd700, OKAY);
    expect_read(ADDR_RADIUS + 12'h8, 32'd1000, OKAY);
    expect_read(ADDR_RADIUS + 12'hC, 32'd1300, OKAY);
    for (int layer = 0; layer < 4; layer++) begin
      expect_read(ADDR_PHI_WINDOW + 12'(4 * layer), 32'h0000_1018, OKAY);
      expect_read(ADDR_Z_WINDOW + 12'(4 * layer), 32'd64, OKAY);
      expect_read(ADDR_REFIT + 12'(4 * layer), 32'h0000_F810, OKAY);
    end
    expect_read(ADDR_MIN_MATCH, 32'd2, OKAY);
    expect_read(ADDR_SCRATCH, 32'd0, OKAY);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    wait_sources(1);
    run_phase(2);
    finish_run(0, zero);
  endtask

  task automatic run_overflow();
    release_to(0);
    wait_outputs(0);
    finish_run(0, zero);
  endtask

  task automatic run_empty();
    longint last_hit;
    longint eighth_hit;
    release_to(0);
    wait_outputs(0);
    run_phase(1);

    // An event without tracks follows four full read sets. Its half returns when its marker closes
    // it, without waiting for their pass-one reads, and the hits of the next event go into it.
    release_to(2);
    wait_sources(2);
    last_hit = hit_edges[sync_hit(2) - 1];
    release_to(4);
    wait_sources(4);
    check(sync_hit(4) - sync_hit(3) >= 8, "the event after the one without tracks has fewer than eight hits");
    eighth_hit = hit_edges[sync_hit(3) + 7];
    $display("cycle %0d: eighth hit after the event without tracks taken %0d cycles after the full read sets",
             cycle, eighth_hit - last_hit);
    check(eighth_hit <= last_hit + FULL_SETS_BEATS,
          $sformatf("eighth hit taken %0d cycles after the full read sets, as if the half without tracks waited for their reads",
                    eighth_hit - last_hit));
    wait_outputs(4);
    finish_run(0, zero);
  endtask

  task automatic run_roi_stall();
    roi_mode = READY_RANDOM;
    release_to(0);
    while (roi_position < roi_total / 2)
      @(posedge clk);
    $display("cycle %0d: roi_ready toggles every cycle from ROI record %0d", cycle, roi_position);
    roi_mode = READY_TOGGLE;
    wait_outputs(0);
    finish_run(0, zero);
  endtask

  task automatic run_ref_stall();
    int seen;
    release_to(0);
    while (track_first_edge < 0)
      @(posedge clk);

    // Start each stall just after a refined track leaves, while its event is still being matched
    for (int window = 0; window < 3; window++) begin
      wait_cycles(window == 0 ? 100 : 250);
      seen = refined_seen;
      while (refined_seen == seen && roi_position < roi_total)
        @(posedge clk);
      refined_mode = READY_LOW;
      $display("cycle %0d: ref_ready held low for 64 cycles", cycle);
      wait_cycles(64);
      refined_mode = READY_HIGH;
    end
    $display("  ref_valid waited %0d cycles in the stalls", refined_stalled_edges);
    check(refined_stalled_edges >= 64, "refined tracks hardly waited while ref_ready was low");
    wait_outputs(0);
    finish_run(0, zero);
  endtask

  task automatic same_cycle_trial(int write_delay, int read_delay, logic [31:0] value,
                                  inout logic [31:0] current, inout int same_edge_trials);
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    fork
      begin
        repeat (write_delay) @(posedge axi_clk);
        axi_write(ADDR_SCRATCH, value, 4'hF, write_response);
      end
      begin
        repeat (read_delay) @(posedge axi_clk);
        axi_read(ADDR_SCRATCH, data, read_response);
      end
    join
    check(write_response === OKAY && read_response === OKAY, "same-cycle trial responses");
    if (read_accept_edge <= write_accept_edge) begin
      if (read_accept_edge == write_accept_edge)
        same_edge_trials++;
      check(data === current, $sformatf("read taken %0d axi cycles before the write: %h, expected the old %h",
                                        write_accept_edge - read_accept_edge, data, current));
    end else if (read_accept_edge >= write_accept_edge + 2) begin
      check(data === value, $sformatf("read taken after the write: %h, expected %h", data, value));
    end else begin
      $display("  read taken one axi cycle after the write: %h (either value accepted)", data);
    end
    current = value;
  endtask

  // Written byte lanes over the old value, then the register's fields
  function automatic logic [31:0] merge_lanes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe,
                                              logic [31:0] fields);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++)
      merged[lane * 8 +: 8] = strobe[lane] ? data[lane * 8 +: 8] : old[lane * 8 +: 8];
    return merged & fields;
  endfunction

  // Invert the register through partial strobes, then put its value back
  task automatic strobe_trial(logic [11:0] address, logic [31:0] value, logic [31:0] fields);
    logic [3:0] strobes [3];
    logic [31:0] expected;
    strobes = '{4'b1110, 4'b1101, 4'b0000};
    expected = value;
    foreach (strobes[index]) begin
      expect_write(address, ~expected, strobes[index], OKAY);
      expected = merge_lanes(expected, ~expected, strobes[index], fields);
      expect_read(address, expected, OKAY);
    end
    expect_write(address, value, 4'hF, OKAY);
    expect_read(address, value, OKAY);
  endtask

  // Hold bready low under a write response while the next write is offered
  task automatic held_response_trial(logic [31:0] first, logic [31:0] second);
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    int waited;
    s_axi_bready <= 1'b0;
    axi_write(ADDR_SCRATCH, first, 4'hF, response);
    check(response === OKAY, $sformatf("held write to SCRATCH: response %b", response));
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= ADDR_SCRATCH;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= second;
    s_axi_wstrb <= 4'hF;
    fork
      axi_read(ADDR_SCRATCH, data, read_response);
      repeat (6) begin
        @(posedge axi_clk);
        check(bvalid_s && bresp_s === OKAY, $sformatf("bvalid %b bresp %b while bready was low", bvalid_s, bresp_s));
        check(!awready_s && !wready_s, "second write accepted while a response waited");
      end
    join
    check(data === first && read_response === OKAY,
          $sformatf("SCRATCH %h under the held response, expected %h", data, first));

    // Take the response, then finish the waiting write
    s_axi_bready <= 1'b1;
    @(posedge axi_clk);
    for (waited = 0; !(awready_s && wready_s) && waited < 20; waited++)
      @(posedge axi_clk);
    check(waited < 20, "second write not accepted after the held response was taken");
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    for (waited = 0; waited < 20; waited++) begin
      @(posedge axi_clk);
      if (bvalid_s)
        break;
    end
    check(bvalid_s && bresp_s === OKAY, $sformatf("second write: bvalid %b bresp %b", bvalid_s, bresp_s));
    expect_read(ADDR_SCRATCH, second, OKAY);
    $display("  write response held for 6 axi_clk cycles, second write waited behind it");
  endtask

  task automatic run_axi();
    logic [31:0] values [4];
    logic [31:0] previous [4];
    logic [31:0] scratch;
    logic [31:0] data;
    logic [1:0] response;
    int same_edge_trials;
    int hits_before;
    longint clear_cycle;
    int lower;
    int upper;

    // Registers while tracks are in flight
    release_to(0);
    while (track_first_edge < 0)
      @(posedge clk);
    $display("cycle %0d: register traffic during phase A", cycle);
    expect_write(ADDR_SCRATCH, 32'h1234_5678, 4'hF, OKAY);
    expect_read(ADDR_SCRATCH, 32'h1234_5678, OKAY);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(12'h070, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_write(12'h080, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(ADDR_ID, 32'h0, 4'hF, SLVERR);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_write(ADDR_TRACK_COUNT, 32'h0, 4'hF, SLVERR);
    expect_write(ADDR_SCRATCH, 32'hAABB_CCDD, 4'b0101, OKAY);
    expect_read(ADDR_SCRATCH, 32'h12BB_56DD, OKAY);
    expect_read(ADDR_COUNTER_CLEAR, 32'h0, OKAY);
    axi_read(ADDR_STATUS, data, response);
    check(response === OKAY && data[31:1] == 0, $sformatf("STATUS %h response %b", data, response));

    // Counters while traffic runs, bounded by the transfers seen at the ports
    for (int trial = 0; trial < 3; trial++) begin
      lower = tracks_since_reset;
      axi_read(ADDR_TRACK_COUNT, data, response);
      upper = tracks_since_reset;
      check(response === OKAY && int'(data) >= lower - 4 && int'(data) <= upper,
            $sformatf("TRACK_COUNT %0d while %0d to %0d tracks were taken", data, lower, upper));
      lower = hits_since_reset;
      axi_read(ADDR_HIT_COUNT, data, response);
      upper = hits_since_reset;
      check(response === OKAY && int'(data) >= lower - 8 && int'(data) <= upper,
            $sformatf("HIT_COUNT %0d while %0d to %0d hits were taken", data, lower, upper));
    end

    // Write and read of SCRATCH offered at several offsets
    scratch = 32'h12BB_56DD;
    same_edge_trials = 0;
    same_cycle_trial(0, 0, 32'h0BAD_F00D, scratch, same_edge_trials);
    same_cycle_trial(0, 1, 32'h1357_9BDF, scratch, same_edge_trials);
    same_cycle_trial(1, 0, 32'h2468_ACE0, scratch, same_edge_trials);
    same_cycle_trial(0, 2, 32'h5555_AAAA, scratch, same_edge_trials);
    same_cycle_trial(2, 0, 32'hC0DE_0001, scratch, same_edge_trials);
    check(same_edge_trials > 0, "no trial took a write and a read of SCRATCH on the same edge");
    $display("  %0d same-edge write and read trials", same_edge_trials);

    wait_sources(0);
    wait_outputs(0);
    expect_counters(0, zero);
    expect_idle();

    // Unused bits read as zero
    expect_write(ADDR_MIN_MATCH, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_MIN_MATCH, 32'h7, OKAY);
    expect_write(ADDR_RADIUS + 12'h8, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_RADIUS + 12'h8, 32'hFFF, OKAY);
    expect_write(ADDR_Z_WINDOW + 12'h4, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_Z_WINDOW + 12'h4, 32'hFF, OKAY);
    expect_write(ADDR_PHI_WINDOW + 12'hC, 32'hFFFF_FFFF, 4'b0011, OKAY);
    expect_read(ADDR_PHI_WINDOW + 12'hC, 32'hFFFF, OKAY);
    expect_write(ADDR_MIN_MATCH, 32'd2, 4'hF, OKAY);
    expect_write(ADDR_RADIUS + 12'h8, 32'd1000, 4'hF, OKAY);
    expect_write(ADDR_Z_WINDOW + 12'h4, 32'd64, 4'hF, OKAY);
    expect_write(ADDR_PHI_WINDOW + 12'hC, 32'h0000_1018, 4'hF, OKAY);

    // Partial byte strobes on every writable register
    $display("cycle %0d: partial strobe writes", cycle);
    strobe_trial(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF);
    for (int layer = 0; layer < 4; layer++) begin
      strobe_trial(ADDR_RADIUS + 12'(4 * layer), configured(ADDR_RADIUS + 12'(4 * layer), 32'(400 + 300 * layer)),
                   32'h0000_0FFF);
      strobe_trial(ADDR_PHI_WINDOW + 12'(4 * layer), configured(ADDR_PHI_WINDOW + 12'(4 * layer), 32'h1018),
                   32'h0000_FFFF);
      strobe_trial(ADDR_Z_WINDOW + 12'(4 * layer), configured(ADDR_Z_WINDOW + 12'(4 * layer), 32'd64),
                   32'h0000_00FF);
      strobe_trial(ADDR_REFIT + 12'(4 * layer), configured(ADDR_REFIT + 12'(4 * layer), 32'hF810),
                   32'h0000_FFFF);
    end
    strobe_trial(ADDR_MIN_MATCH, configured(ADDR_MIN_MATCH, 32'd2), 32'h0000_0007);

    // Words beside MIN_MATCH lie outside the map
    for (int word = 1; word < 4; word++)
      expect_read(ADDR_MIN_MATCH + 12'(4 * word), 32'h0, SLVERR);
    expect_write(ADDR_MIN_MATCH + 12'h8, 32'h0, 4'hF, SLVERR);
    expect_read(ADDR_MIN_MATCH, configured(ADDR_MIN_MATCH, 32'd2), OKAY);

    held_response_trial(32'h3C3C_0F0F, scratch);

    // Counter clear while quiet
    expect_write(ADDR_COUNTER_CLEAR, 32'h0, 4'hF, OKAY);
    wait_cycles(10);
    read_counters(values);
    check(values[0] != 0, "TRACK_COUNT cleared by a write of 0 to COUNTER_CLEAR");

    // Leave byte lane 0 off, so bit 0 is not written and nothing clears
    expect_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF, 4'b1110, OKAY);
    wait_cycles(10);
    expect_counters(0, zero);

    // Clear with bit 0 written
    expect_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, OKAY);
    wait_cycles(10);
    read_counters(values);
    check(values[0] == 0 && values[1] == 0 && values[2] == 0 && values[3] == 0,
          $sformatf("counters after a quiet clear: %0d %0d %0d %0d", values[0], values[1], values[2], values[3]));
    run_phase(1);
    expect_counters(1, zero);

    // Counter clear while hits stream at one per cycle
    hits_before = hit_next;
    release_to(2);
    while (hit_next < hits_before + 20)
      @(posedge clk);
    expect_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, OKAY);
    clear_cycle = write_accept_cycle;
    wait_sources(2);
    wait_cycles(20);
    read_counters(values);

    // The clear acts within 8 cycles of the write; a hit is counted within 4 cycles of its transfer
    lower = 0;
    upper = 0;
    for (int index = hits_before; index < hit_next; index++) begin
      if (hit_edges[index] > clear_cycle + 8)
        lower++;
      if (hit_edges[index] > clear_cycle - 4)
        upper++;
    end
    check(values[0] == 0 && values[2] == 0 && values[3] == 0,
          $sformatf("counters after a clear during hits: %0d %0d %0d %0d", values[0], values[1],
                    values[2], values[3]));
    check(int'(values[1]) >= lower && int'(values[1]) <= upper,
          $sformatf("HIT_COUNT %0d after a clear during hits, expected %0d to %0d", values[1], lower, upper));
    $display("  HIT_COUNT %0d after the clear at cycle %0d (bounds %0d to %0d)", values[1], clear_cycle,
             lower, upper);
    run_phase(3);
    wait_cycles(100);
    read_counters(previous);
    check(previous[0] == 3 && previous[1] == values[1], $sformatf("counters after the tracks of the event: %0d %0d",
                                                              previous[0], previous[1]));
    run_phase(4);
    expect_counters(2, previous);

    // Read during a core reset
    core_reset_begin();
    repeat (AXI_SETTLE + 1) @(posedge axi_clk);
    fork
      begin
        axi_read(ADDR_TRACK_COUNT, data, response);
      end
      begin
        expect_write(ADDR_SCRATCH, 32'h5A5A_0001, 4'hF, OKAY);
        check(!rst_n, "write not completed while only the core is in reset");
        repeat (20) @(posedge axi_clk);
        core_reset_end();
      end
    join
    check(read_accept_edge > write_accept_edge, "read taken during the core reset");
    check(data === 32'h0 && response === OKAY,
          $sformatf("TRACK_COUNT after core reset %h response %b", data, response));
    expect_read(ADDR_SCRATCH, 32'h5A5A_0001, OKAY);
    run_phase(5);
    finish_run(3, zero);
  endtask

  task automatic run_handover();
    int quiet;
    for (int round = 0; round < sync_total; round++) begin
      roi_mode = READY_LOW;
      release_to(round);

      // Later rounds fill write queues behind the held bins, so the hit stream stops until the ROI link runs
      quiet = 0;
      while (quiet < 300) begin
        @(posedge clk);
        quiet = hit_valid && hit_ready_s ? 0 : quiet + 1;
      end
      if (hit_next < sync_hit(round))
        $display("cycle %0d: hit stream held at hit %0d of %0d behind the held bins", cycle, hit_next,
                 sync_hit(round));
      check(roi_valid_s, "no ROI record waiting at the end of the stall");
      $display("cycle %0d: roi_ready released with %0d of %0d ROI records taken", cycle, roi_position,
               sync_roi(round));
      roi_mode = READY_HIGH;
      wait_sources(round);
      wait_outputs(round);
    end
    finish_run(0, zero);
  endtask

  // Sources to the end of the full read sets, then on to the hits of the event after the skipped one
  task automatic skipped_event_round(int index);
    logic [31:0] drops;
    logic [1:0] response;
    longint last_hit;
    axi_read(ADDR_TRACK_DROPS, drops, response);
    check(response === OKAY, $sformatf("TRACK_DROPS read: response %b", response));
    release_to(index);
    wait_sources(index);
    last_hit = hit_edges[sync_hit(index) - 1];
    release_to(index + 1);
    expect_drops_held(last_hit, drops);
    wait_sources(index + 1);
    wait_outputs(index + 1);
  endtask

  task automatic run_realign();
    // Tracks of events 5 and 6 wait in contexts while hits of event 5 arrive
    run_phase(0);
    wait_cycles(4);
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();

    // Hold the first track after the reset until no hit has come for 40 cycles
    release_to(1);
    wait_sources(1);
    wait_cycles(40);
    run_phase(2);

    // Tracks offered up to nine events ahead of a long event
    release_to(3);
    wait_sources(3);
    release_to(4);
    wait_sources(4);
    wait_outputs(4);
    check(advance_stall_edges > 0, "the track stream was never held by the advance limit");
    $display("  track stream held %0d cycles at seven events ahead", advance_stall_edges);

    // Hits skip an event, whose track may be dropped only once the half of the event before returns
    skipped_event_round(5);
    skipped_event_round(7);
    finish_run(0, zero);
  endtask

  task automatic run_held_bins();
    real interval;
    int first;
    int quiet;
    release_to(0);
    wait_sources(0);
    interval = real'(hit_last_edge - hit_first_edge) / real'(hits_measured - 1);
    $display("FIGURE held_hit_interval %.3f", interval);
    check(interval <= 1.0, $sformatf("hit interval %.3f with held bins, one hit per cycle required", interval));
    wait_outputs(0);

    // Stall the ROI link, so the holds last while eight hits of each macro queue behind them
    roi_mode = READY_LOW;
    first = hit_next;
    release_to(1);
    quiet = 0;
    while (hit_next < sync_hit(1) && quiet < 300) begin
      @(posedge clk);
      quiet = hit_valid && hit_ready_s ? 0 : quiet + 1;
    end
    interval = real'(hit_edges[hit_next - 1] - hit_edges[first]) / real'(hit_next - first - 1);
    $display("cycle %0d: %0d of %0d hits taken with the ROI link stalled, interval %.3f", cycle,
             hit_next - first, sync_hit(1) - first, interval);
    check(hit_next == sync_hit(1) && interval <= 1.0,
          $sformatf("hit stream stopped behind held bins: %0d of %0d hits, interval %.3f", hit_next - first,
                    sync_hit(1) - first, interval));
    roi_mode = READY_HIGH;
    wait_sources(1);
    wait_outputs(1);
    finish_run(0, zero);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    #1;
    $display("run %s, clk period %.3f ns", test_name, period_ns);
    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "overflow": run_overflow();
      "empty": run_empty();
      "roi_stall": run_roi_stall();
      "ref_stall": run_ref_stall();
      "axi": run_axi();
      "handover": run_handover();
      "realign": run_realign();
      "held_bins": run_held_bins();
      default: begin
        fail({"unknown test ", test_name});
        finish_run_now();
      end
    endcase
  end

endmodule
