// Write queue testbench

`timescale 1ns / 1ps

module karst_roi_queue_tb;

  localparam int ENTRIES = 2048;
  localparam int SYNC_POINTS = 16;
  localparam int CONFIG_WRITES = 64;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam int REPORT_LIMIT = 8;

  // The ROI link is held until no hit has been taken for this many cycles, so that
  // the write queues fill behind the held bins
  localparam int QUIET_CYCLES = 300;

  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TRACK_COUNT_ADDRESS = 12'h060;
  localparam logic [1:0] OKAY = 2'b00;
  localparam string COUNTER_NAMES [4] = '{"TRACK_COUNT", "HIT_COUNT", "HIT_DROPS", "TRACK_DROPS"};

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic        trk_valid = 1'b0;
  wire         trk_ready;
  logic [63:0] trk_data = '0;
  logic [3:0]  trk_event = '0;
  logic        trk_last = 1'b0;
  logic        hit_valid = 1'b0;
  wire         hit_ready;
  logic [39:0] hit_data = '0;
  logic [3:0]  hit_event = '0;
  logic        hit_last = 1'b0;
  wire         roi_valid;
  logic        roi_ready = 1'b0;
  wire  [47:0] roi_data;
  wire         ref_valid;
  logic        ref_ready = 1'b0;
  wire  [95:0] ref_data;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [7:0]  scan_out;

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
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (!finished && errors <= 4 * REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Clocks
  real period_ns = 12.475;
  longint period_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // Toggle axi_clk 0.5 ns behind each rising clk edge, inside the phase range that the block accepts
  always begin
    @(posedge clk);
    #0.5;
    axi_clk = ~axi_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Case files
  string test_name;
  logic [87:0]  track_memory [0:ENTRIES];
  logic [63:0]  hit_memory [0:ENTRIES];
  logic [63:0]  roi_memory [0:ENTRIES];
  logic [111:0] refined_memory [0:ENTRIES];
  logic [63:0]  sync_memory [0:SYNC_POINTS];
  logic [127:0] counter_memory [0:SYNC_POINTS];
  logic [95:0]  status_memory [0:SYNC_POINTS];
  logic [47:0]  config_memory [0:CONFIG_WRITES];
  int track_total;
  int hit_total;
  int roi_total;
  int refined_total;
  int sync_total;
  int write_total;

  function automatic int entry_count(logic [127:0] word, int limit, string name);
    if ($isunknown(word) || word > 128'(limit)) begin
      fail($sformatf("%s is missing or holds more than %0d entries", name, limit));
      return 0;
    end
    return int'(word);
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "tracks.hex"}, track_memory);
    $readmemh({folder, "hits.hex"}, hit_memory);
    $readmemh({folder, "roi.hex"}, roi_memory);
    $readmemh({folder, "ref.hex"}, refined_memory);
    $readmemh({folder, "sync.hex"}, sync_memory);
    $readmemh({folder, "counters.hex"}, counter_memory);
    $readmemh({folder, "status.hex"}, status_memory);
    $readmemh({folder, "config.hex"}, config_memory);
    track_total = entry_count(128'(track_memory[0]), ENTRIES, "tracks.hex");
    hit_total = entry_count(128'(hit_memory[0]), ENTRIES, "hits.hex");
    roi_total = entry_count(128'(roi_memory[0]), ENTRIES, "roi.hex");
    refined_total = entry_count(128'(refined_memory[0]), ENTRIES, "ref.hex");
    sync_total = entry_count(128'(sync_memory[0]), SYNC_POINTS, "sync.hex");
    write_total = entry_count(128'(config_memory[0]), CONFIG_WRITES, "config.hex");
    if (sync_total == 0 || entry_count(counter_memory[0], SYNC_POINTS, "counters.hex") == 0
        || entry_count(128'(status_memory[0]), SYNC_POINTS, "status.hex") == 0)
      fail("the case has no sync point or no counter checkpoint");

    // Refuse a case with a core reset, because this bench drives none
    for (int index = 1; index <= roi_total; index++)
      if (roi_memory[index][63:56] != 8'd0)
        fail($sformatf("ROI record %0d lies after a core reset", index - 1));
    for (int index = 1; index <= refined_total; index++)
      if (refined_memory[index][111:104] != 8'd0)
        fail($sformatf("refined track %0d lies after a core reset", index - 1));
    for (int index = 1; index <= write_total; index++)
      if (int'(config_memory[index][47:44]) >= sync_total)
        fail($sformatf("configuration write %0d is due before sync point %0d, after the last", index - 1,
                       config_memory[index][47:44]));
    $display("case %s: %0d tracks, %0d hits, %0d ROI records, %0d refined tracks, %0d sync points",
             test_name, track_total, hit_total, roi_total, refined_total, sync_total);
  endtask

  function automatic int sync_field(int index, int field);
    return int'(sync_memory[index + 1][63 - 16 * field -: 16]);
  endfunction

  // Sample outputs mid-cycle
  // Every output comes from a register, so the value halfway through a cycle is the one
  // that the next rising edge takes, in RTL and in netlists without delays.
  logic        armed = 1'b0;
  logic        trk_ready_seen = 1'b0;
  logic        hit_ready_seen = 1'b0;
  logic        roi_valid_seen = 1'b0;
  logic [47:0] roi_data_seen = '0;
  logic        ref_valid_seen = 1'b0;
  logic [95:0] ref_data_seen = '0;

  logic        roi_ready_seen = 1'b0;
  logic        ref_ready_seen = 1'b0;

  always @(negedge clk) begin
    // Check that data changes only at an edge that loads a record or track, one after which
    // valid is high and before which valid was low or a transfer took place
    if (armed && roi_data !== roi_data_seen && !(roi_valid && (!roi_valid_seen || roi_ready_seen)))
      fail($sformatf("roi_data changed from %h to %h at an edge that loads no record (roi_valid %b to %b, roi_ready %b)",
                     roi_data_seen, roi_data, roi_valid_seen, roi_valid, roi_ready_seen));
    if (armed && ref_data !== ref_data_seen && !(ref_valid && (!ref_valid_seen || ref_ready_seen)))
      fail($sformatf("ref_data changed from %h to %h at an edge that loads no track (ref_valid %b to %b, ref_ready %b)",
                     ref_data_seen, ref_data, ref_valid_seen, ref_valid, ref_ready_seen));

    trk_ready_seen <= trk_ready;
    hit_ready_seen <= hit_ready;
    roi_valid_seen <= roi_valid;
    roi_data_seen <= roi_data;
    roi_ready_seen <= roi_ready;
    ref_valid_seen <= ref_valid;
    ref_data_seen <= ref_data;
    ref_ready_seen <= ref_ready;
    if (armed && $isunknown({trk_ready, hit_ready, roi_valid, ref_valid}))
      fail("unknown value on trk_ready, hit_ready, roi_valid or ref_valid");
    if (armed && roi_valid === 1'b1 && $isunknown(roi_data))
      fail("unknown bits in roi_data while roi_valid is high");
    if (armed && ref_valid === 1'b1 && $isunknown(ref_data))
      fail("unknown bits in ref_data while ref_valid is high");
  end

  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic arready_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic [1:0] rresp_seen = '0;

  always @(negedge axi_clk) begin
    awready_seen <= s_axi_awready;
    wready_seen <= s_axi_wready;
    bvalid_seen <= s_axi_bvalid;
    bresp_seen <= s_axi_bresp;
    arready_seen <= s_axi_arready;
    rvalid_seen <= s_axi_rvalid;
    rdata_seen <= s_axi_rdata;
    rresp_seen <= s_axi_rresp;
  end

  // Track source
  // Each entry is offered its gap in cycles after the previous one was due. The schedule
  // starts again from the current cycle while the source waits at a sync point.
  int track_next = 0;
  int track_stop = 0;
  longint track_due = 0;

  always @(posedge clk) begin
    logic [87:0] entry;
    if (trk_valid && trk_ready_seen) begin
      track_next++;
      track_due += longint'(track_memory[track_next + 1][87:72]);
    end
    if (track_next >= track_stop)
      track_due = cycle + 1;
    trk_valid <= track_next < track_stop && track_due <= cycle + 1;
    if (track_next < track_stop) begin
      entry = track_memory[track_next + 1];
      trk_data <= entry[63:0];
      trk_event <= entry[67:64];
      trk_last <= entry[68];
    end
  end

  // Hit source
  int hit_next = 0;
  int hit_stop = 0;
  longint hit_due = 0;

  always @(posedge clk) begin
    logic [63:0] entry;
    if (hit_valid && hit_ready_seen) begin
      hit_next++;
      hit_due += longint'(hit_memory[hit_next + 1][63:48]);
    end
    if (hit_next >= hit_stop)
      hit_due = cycle + 1;
    hit_valid <= hit_next < hit_stop && hit_due <= cycle + 1;
    if (hit_next < hit_stop) begin
      entry = hit_memory[hit_next + 1];
      hit_data <= entry[39:0];
      hit_event <= entry[43:40];
      hit_last <= entry[44];
    end
  end

  // Output sinks
  // Outside a stall the ROI link takes a record on one cycle in roi_pace. A slower link
  // spaces the pass twos that wait for its credits, and so the ends of their holds.
  bit roi_stalled = 1'b0;
  int roi_pace = 1;

  // The buffer fill lets its two records out at full rate, whatever the pace
  logic roi_filling = 1'b0;
  int roi_taken = 0;
  int refined_taken = 0;
  int roi_errors = 0;
  int refined_errors = 0;
  bit roi_waiting = 1'b0;
  bit refined_waiting = 1'b0;
  logic [47:0] roi_waiting_data;
  logic [95:0] refined_waiting_data;

  function automatic void mismatch(inout int count, input string text);
    count++;
    if (count <= REPORT_LIMIT)
      fail(text);
    else
      errors++;
  endfunction

  always @(posedge clk) begin
    logic [47:0] roi_expected;
    logic [95:0] refined_expected;
    if (armed) begin
      if (roi_waiting && !(roi_valid_seen && roi_data_seen === roi_waiting_data))
        fail("roi_valid fell or roi_data changed before the record was taken");
      if (refined_waiting && !(ref_valid_seen && ref_data_seen === refined_waiting_data))
        fail("ref_valid fell or ref_data changed before the track was taken");

      // Compare each record and track as it is taken
      if (roi_valid_seen && roi_ready) begin
        roi_expected = roi_memory[roi_taken + 1][47:0];
        if (roi_taken >= roi_total)
          mismatch(roi_errors, $sformatf("unexpected ROI record %h", roi_data_seen));
        else if (roi_data_seen !== roi_expected)
          mismatch(roi_errors, $sformatf("ROI record %0d (event %0d layer %0d): expected %h, seen %h", roi_taken,
                                         roi_expected[47:44], roi_expected[43:42], roi_expected, roi_data_seen));
        roi_taken++;
      end
      if (ref_valid_seen && ref_ready) begin
        refined_expected = refined_memory[refined_taken + 1][95:0];
        if (refined_taken >= refined_total)
          mismatch(refined_errors, $sformatf("unexpected refined track %h", ref_data_seen));
        else if (ref_data_seen !== refined_expected)
          mismatch(refined_errors, $sformatf("refined track %0d (event %0d): expected %h, seen %h", refined_taken,
                                             refined_expected[95:92], refined_expected, ref_data_seen));
        refined_taken++;
      end
    end
    roi_waiting = armed && roi_valid_seen && !roi_ready;
    roi_waiting_data = roi_data_seen;
    refined_waiting = armed && ref_valid_seen && !ref_ready;
    refined_waiting_data = ref_data_seen;
    roi_ready <= !roi_stalled && (roi_filling || cycle % roi_pace == 0);
    ref_ready <= 1'b1;
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    do
      @(posedge axi_clk);
    while (!(awready_seen && wready_seen));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do
      @(posedge axi_clk);
    while (!bvalid_seen);
    if (bresp_seen !== OKAY)
      fail($sformatf("write of %h to %h: response %b", data, address, bresp_seen));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do
      @(posedge axi_clk);
    while (!arready_seen);
    s_axi_arvalid <= 1'b0;
    do
      @(posedge axi_clk);
    while (!rvalid_seen);
    data = rdata_seen;
    if (rresp_seen !== OKAY)
      fail($sformatf("read of %h: response %b", address, rresp_seen));
  endtask

  // Sequence steps
  // Bits 47:44 of a configuration entry give the sync point before which it is written. All
  // outputs before it have left by then, so every track uses one set of values.
  task automatic write_configuration(int index);
    int written = 0;
    for (int entry = 1; entry <= write_total; entry++) begin
      if (int'(config_memory[entry][47:44]) == index) begin
        axi_write(config_memory[entry][43:32], config_memory[entry][31:0]);
        written++;
      end
    end
    if (written > 0)
      $display("cycle %0d: %0d configuration writes before sync point %0d", cycle, written, index);
  endtask

  task automatic release_sources(int index);
    @(negedge clk);
    track_stop = sync_field(index, 0);
    hit_stop = sync_field(index, 1);
    $display("cycle %0d: sources run to sync point %0d (track %0d, hit %0d)", cycle, index, track_stop, hit_stop);
  endtask

  task automatic wait_hits_quiet();
    int quiet = 0;
    int last = hit_next;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      quiet = hit_next == last ? quiet + 1 : 0;
      last = hit_next;
    end
  endtask

  task automatic wait_sync_point(int index);
    while (track_next < track_stop || hit_next < hit_stop)
      @(negedge clk);
    while (roi_taken < sync_field(index, 2) || refined_taken < sync_field(index, 3))
      @(negedge clk);
    $display("cycle %0d: sync point %0d reached with %0d ROI records and %0d refined tracks", cycle, index,
             roi_taken, refined_taken);
  endtask

  task automatic finish();
    $display("%0d ROI records with %0d mismatches, %0d refined tracks with %0d mismatches, %0d errors",
             roi_taken, roi_errors, refined_taken, refined_errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // Fill the ROI buffer
  // With the link stalled, pass two stops at 8 held records, two credits short of the
  // next track. Two records are let out, and the next track's four then fill the buffer
  // to all 10. Each refined track that has left stands for four ROI records written.
  localparam int ROI_BUFFER = 10;

  function automatic int roi_held(int roi_start, int refined_start);
    return 4 * (refined_taken - refined_start) - (roi_taken - roi_start);
  endfunction

  task automatic fill_roi_buffer(int roi_start, int refined_start);
    int taken;
    if (roi_held(roi_start, refined_start) != ROI_BUFFER - 2) begin
      fail($sformatf("%0d ROI records held at the stalled link, expected %0d", roi_held(roi_start, refined_start),
                     ROI_BUFFER - 2));
      return;
    end
    taken = roi_taken;
    roi_filling = 1'b1;
    roi_stalled = 1'b0;
    while (roi_taken < taken + 1)
      @(negedge clk);
    roi_stalled = 1'b1;
    roi_filling = 1'b0;
    repeat (100)
      @(negedge clk);
    $display("cycle %0d: %0d ROI records taken, %0d held", cycle, roi_taken - taken, roi_held(roi_start, refined_start));
    if (roi_taken != taken + 2 || roi_held(roi_start, refined_start) != ROI_BUFFER)
      fail($sformatf("%0d ROI records taken and %0d held, expected 2 and %0d", roi_taken - taken,
                     roi_held(roi_start, refined_start), ROI_BUFFER));
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %0d of %0d tracks and %0d of %0d hits taken", track_next, track_total,
                   hit_next, hit_total));
    finish();
  end

  initial begin
    logic [31:0] value;
    logic [127:0] counters;

    void'($value$plusargs("roi_pace=%d", roi_pace));
    if (roi_pace < 1)
      fail($sformatf("+roi_pace=%0d, it must be at least 1", roi_pace));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    else
      load_case();
    if (errors != 0)
      finish();

    // Release both resets mid-cycle after eight clk edges
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    armed = 1'b1;
    $display("cycle %0d: resets released, clk period %.3f ns", cycle, period_ns);
    repeat (8) @(posedge clk);

    // Write the configuration of each round, then stall the ROI link until the hit stream goes
    // quiet, fill the ROI buffer and drain to the sync point
    for (int index = 0; index < sync_total; index++) begin
      int roi_start;
      int refined_start;
      write_configuration(index);
      @(negedge clk);
      roi_stalled = 1'b1;
      roi_start = roi_taken;
      refined_start = refined_taken;
      release_sources(index);
      wait_hits_quiet();
      if (!roi_valid_seen)
        fail("no ROI record waits at the stalled link");
      fill_roi_buffer(roi_start, refined_start);
      $display("cycle %0d: no hit for %0d cycles, %0d of %0d hits taken, roi_ready released on one cycle in %0d",
               cycle, QUIET_CYCLES, hit_next, hit_stop, roi_pace);
      roi_stalled = 1'b0;
      wait_sync_point(index);
    end

    // Check that nothing more leaves, then read the counters and STATUS of the idle engine
    repeat (200) @(posedge clk);
    if (roi_taken != roi_total || refined_taken != refined_total)
      fail($sformatf("%0d of %0d ROI records and %0d of %0d refined tracks taken", roi_taken, roi_total,
                     refined_taken, refined_total));
    counters = counter_memory[1];
    for (int index = 0; index < 4; index++) begin
      axi_read(TRACK_COUNT_ADDRESS + 12'(4 * index), value);
      $display("%s %0d", COUNTER_NAMES[index], value);
      if (value !== counters[127 - 32 * index -: 32])
        fail($sformatf("%s %0d, expected %0d", COUNTER_NAMES[index], value, counters[127 - 32 * index -: 32]));
    end
    axi_read(STATUS_ADDRESS, value);
    if (value !== status_memory[1][31:0])
      fail($sformatf("STATUS %h, expected %h", value, status_memory[1][31:0]));
    finish();
  end

endmodule
