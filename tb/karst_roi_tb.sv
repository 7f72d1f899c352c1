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

  // An idle engine counts a hit at the third clk edge after its transfer
  localparam int COUNT_EDGES = 3;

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
  localparam logic [11:0] ADDR_HIT_DROPS = 12'h068;
  localparam logic [11:0] ADDR_TRACK_DROPS = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h4B52_4F49;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PACED = 4;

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
  logic [95:0] status_memory [0:MAX_CHECKPOINTS];
  int track_total;
  int hit_total;
  int roi_total;
  int refined_total;
  int sync_total;
  int checkpoint_total;
  int write_total;
  int status_total;

  // Revision, base, eco or meco (metal-only, with STATUS[1])
  string revision = "base";
  int revision_index = 0;
  bit drop_flag = 1'b0;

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
    string names [8];
    folder = {"tests/cases/", test_name, "/"};
    names = '{"tracks.hex", "hits.hex", "roi.hex", "ref.hex", "sync.hex", "counters.hex", "config.hex",
              "status.hex"};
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
    $readmemh({folder, "status.hex"}, status_memory);
    track_total = int'(track_memory[0]);
    hit_total = int'(hit_memory[0]);
    roi_total = int'(roi_memory[0]);
    refined_total = int'(refined_memory[0]);
    sync_total = int'(sync_memory[0]);
    checkpoint_total = int'(counter_memory[0]);
    write_total = int'(config_memory[0]);
    status_total = int'(status_memory[0]);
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
    if (status_total != checkpoint_total) begin
      fail($sformatf("status.hex holds %0d entries for %0d counter checkpoints", status_total, checkpoint_total));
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

  // A netlist whose flip-flops have a unit delay moves its outputs up to this long after an edge,
  // two delays where a synchronized reset clears a register
  real output_delay_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.475;
    if (!$value$plusargs("output_delay_ns=%f", output_delay_ns))
      output_delay_ns = 0.0;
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

  // The drives of the AXI master, sampled alike for the drop flag monitor
  logic awvalid_s = 1'b0;
  logic [11:0] awaddr_s = '0;
  logic wvalid_s = 1'b0;
  logic [31:0] wdata_s = '0;
  logic [3:0] wstrb_s = '0;
  logic arvalid_s = 1'b0;
  logic [11:0] araddr_s = '0;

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
    awvalid_s <= s_axi_awvalid;
    awaddr_s <= s_axi_awaddr;
    wvalid_s <= s_axi_wvalid;
    wdata_s <= s_axi_wdata;
    wstrb_s <= s_axi_wstrb;
    arvalid_s <= s_axi_arvalid;
    araddr_s <= s_axi_araddr;
    if (started && !axi_in_reset
        && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("unknown value on an AXI ready or valid output");
  end

  // Outputs change only at clock edges

  function automatic bit off_edge(realtime edge_time);
    realtime offset;
    offset = $realtime - edge_time;
    return offset < 0.0 || offset > output_delay_ns + 0.0005;
  endfunction

  always @(trk_ready or hit_ready or roi_valid or ref_valid)
    if (started && off_edge(clk_rise_time))
      fail($sformatf("trk_ready %b hit_ready %b roi_valid %b ref_valid %b changed between clk edges",
                     trk_ready, hit_ready, roi_valid, ref_valid));

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid)
    if (started && off_edge(axi_edge_time))
      fail("an AXI ready or valid output changed between axi_clk edges");

  always @(roi_data or ref_data)
    if (started && off_edge(clk_rise_time))
      fail("roi_data or ref_data changed between clk edges");

  // Data outputs change only at loads

  // A load is an edge after which valid is high, and before which valid was low or a transfer
  // took place. A core reset returns the output buffers to their reset state, which may act up
  // to the third clk edge after rst_n falls, so an edge is judged only when rst_n was high at it
  // and at the two edges before.
  logic roi_ready_s = 1'b0;
  logic ref_ready_s = 1'b0;
  logic [2:0] core_pin_edges = '0;

  always @(posedge clk)
    core_pin_edges <= {core_pin_edges[1:0], rst_n};

  always @(negedge clk) begin
    if (outputs_armed && &core_pin_edges && roi_data !== roi_data_s
        && !(roi_valid && (!roi_valid_s || roi_ready_s)))
      fail($sformatf("roi_data changed from %h to %h at an edge that loads no record (roi_valid %b to %b, roi_ready %b)",
                     roi_data_s, roi_data, roi_valid_s, roi_valid, roi_ready_s));
    if (outputs_armed && &core_pin_edges && ref_data !== ref_data_s
        && !(ref_valid && (!ref_valid_s || ref_ready_s)))
      fail($sformatf("ref_data changed from %h to %h at an edge that loads no track (ref_valid %b to %b, ref_ready %b)",
                     ref_data_s, ref_data, ref_valid_s, ref_valid, ref_ready_s));
    roi_ready_s <= roi_ready;
    ref_ready_s <= ref_ready;
  end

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

  // Drop flag monitor

  // A read belongs to the stretch between counter clears and core resets in which it was accepted,
  // and is judged only if its data returns in that stretch. A read accepted while rst_n is low is
  // not judged, because the reset may or may not have reached the registers by then. The monitor
  // takes the master's drives as sampled mid-cycle, because the tasks that drive them change them
  // at the same edge.
  int flag_stretch = 0;
  bit drops_read = 1'b0;
  bit flag_read = 1'b0;
  bit read_open = 1'b0;
  bit read_judged = 1'b0;
  int read_stretch = 0;
  logic [11:0] read_address = '0;

  function automatic void judge_read(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    if (response !== OKAY)
      return;
    if (address[11:2] == ADDR_HIT_DROPS[11:2] && data != 32'd0)
      drops_read = 1'b1;
    if (address[11:2] != ADDR_STATUS[11:2])
      return;
    if (!drop_flag) begin
      check(data[31:1] === 31'd0, $sformatf("STATUS %h, bit 1 must read 0 in revision %s", data, revision));
      return;
    end
    check(data[31:2] === 30'd0, $sformatf("STATUS %h, bits 31:2 must read 0", data));
    a_drops_flagged: assert (data[1] === 1'b1 || !drops_read)
      else fail($sformatf("STATUS %h after a HIT_DROPS read above 0, with no clear or core reset between", data));
    a_flag_held: assert (data[1] === 1'b1 || !flag_read)
      else fail($sformatf("STATUS %h after a read with hit_drop_seen set, with no clear or core reset between", data));
    if (data[1] === 1'b1)
      flag_read = 1'b1;
  endfunction

  always @(posedge axi_clk) begin
    bit clear_write;
    if (!axi_rst_n) begin
      read_open = 1'b0;
    end else if (started) begin
      if (read_open && rvalid_s && s_axi_rready) begin
        read_open = 1'b0;
        if (read_judged && read_stretch == flag_stretch)
          judge_read(read_address, rdata_s, rresp_s);
      end
      if (arvalid_s && arready_s) begin
        read_open = 1'b1;
        read_judged = rst_n;
        read_stretch = flag_stretch;
        read_address = araddr_s;
      end

      // Start a new stretch after the edge that accepts a clear, and during a core reset
      clear_write = awvalid_s && awready_s && wvalid_s && wready_s && wstrb_s[0] && wdata_s[0]
                    && awaddr_s[11:2] == ADDR_COUNTER_CLEAR[11:2];
      if (clear_write || !rst_n) begin
        flag_stretch++;
        drops_read = 1'b0;
        flag_read = 1'b0;
      end
    end
  end

  // Track source

  int track_next = 0;
  int track_limit = 0;
  longint track_due = 0;
  int tracks_since_reset = 0;
  longint track_first_edge = -1;
  longint track_last_edge = -1;
  int tracks_measured = 0;
  longint track_edges [0:MAX_TRACKS];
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
      if (entry[63:56] != 8'd0)
        tracks_since_reset++;
      if (track_first_edge < 0)
        track_first_edge = cycle;
      track_last_edge = cycle;
      tracks_measured++;
      track_edges[track_next] = cycle;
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

  // Event order monitor

  // The engine extends the 4-bit event numbers of each stream to 7 bits, and keeps the number
  // of each stream's last transfer through a core reset. The monitor numbers the transfers
  // alike, as integers, and clears the positions only while both reset pins are low. A stream
  // without a transfer of its own holds the other stream's first number. trk_ready is
  // registered from the positions after the edge before, so a track is judged by those. W is
  // never newer than the hit position, so a track taken while the track stream is six or more
  // events ahead of the hits passed the track advance limit. A hit is numbered at the edge
  // after its transfer and hit_ready is registered from that number, so a hit taken at edge t
  // is judged by the hits taken up to edge t-3 and the tracks taken up to edge t-2.
  localparam int TRACK_LEAD_LIMIT = 6;
  localparam int HIT_LEAD_LIMIT = 11;

  int track_position = 0;
  int hit_position = 0;
  bit track_placed = 1'b0;
  bit hit_placed = 1'b0;
  bit track_known = 1'b0;
  bit hit_known = 1'b0;
  int track_limit_errors = 0;
  int hit_limit_errors = 0;

  // Positions as they stood one and two edges earlier
  int track_position_1 = 0;
  bit track_placed_1 = 1'b0;
  int hit_position_1 = 0;
  int hit_position_2 = 0;
  bit hit_known_1 = 1'b0;
  bit hit_known_2 = 1'b0;

  function automatic int step_number(int position, logic [3:0] value);
    logic [3:0] step;
    step = value - position[3:0];
    return position + int'(step);
  endfunction

  function automatic int first_number(int reference, logic [3:0] value);
    logic [3:0] offset;
    offset = value - reference[3:0];
    return reference + int'($signed(offset));
  endfunction

  always @(posedge clk) begin
    bit track_taken;
    bit hit_taken;
    int track_number;
    int hit_number;
    track_taken = trk_valid && trk_ready_s;
    hit_taken = hit_valid && hit_ready_s;
    if (!rst_n && !axi_rst_n) begin
      track_placed = 1'b0;
      hit_placed = 1'b0;
      track_known = 1'b0;
      hit_known = 1'b0;
      track_placed_1 = 1'b0;
      hit_known_1 = 1'b0;
      hit_known_2 = 1'b0;
    end else begin
      // Judge the transfers against the limits, reporting the first few of each
      if (track_taken && track_placed && hit_placed && track_position - hit_position >= TRACK_LEAD_LIMIT) begin
        track_limit_errors++;
        if (track_limit_errors <= REPORT_LIMIT / 4)
          fail($sformatf("track of event %0d accepted while hits of event %0d are written, the track stream %0d events ahead",
                         trk_event, hit_position[3:0], track_position - hit_position));
        else
          errors++;
      end
      if (hit_taken && track_placed_1 && hit_known_2 && hit_position_2 - track_position_1 >= HIT_LEAD_LIMIT) begin
        hit_limit_errors++;
        if (hit_limit_errors <= REPORT_LIMIT / 4)
          fail($sformatf("hit of event %0d accepted with the hits of three edges before %0d events ahead of the track of two edges before, of event %0d",
                         hit_event, hit_position_2 - track_position_1, track_position_1[3:0]));
        else
          errors++;
      end

      // Step the delayed positions
      hit_position_2 = hit_position_1;
      hit_known_2 = hit_known_1;
      hit_position_1 = hit_position;
      hit_known_1 = hit_known;
      track_position_1 = track_position;
      track_placed_1 = track_placed;

      // Number them, a first transfer from the other stream's first
      if (track_taken) begin
        if (track_known)
          track_number = step_number(track_position, trk_event);
        else if (track_placed)
          track_number = first_number(track_position, trk_event);
        else
          track_number = int'(trk_event);
      end
      if (hit_taken) begin
        if (hit_known)
          hit_number = step_number(hit_position, hit_event);
        else if (hit_placed)
          hit_number = first_number(hit_position, hit_event);
        else if (track_taken)
          hit_number = first_number(track_number, hit_event);
        else
          hit_number = int'(hit_event);
      end

      // Move the positions, and give a stream without one the other's first number
      if (track_taken) begin
        track_position = track_number;
        track_placed = 1'b1;
        track_known = 1'b1;
        if (!hit_placed) begin
          hit_position = track_number;
          hit_placed = 1'b1;
        end
      end
      if (hit_taken) begin
        hit_position = hit_number;
        hit_placed = 1'b1;
        hit_known = 1'b1;
        if (!track_placed) begin
          track_position = hit_number;
          track_placed = 1'b1;
        end
      end
    end
  end

  // Output sinks

  int roi_mode = READY_HIGH;
  int roi_pace = 1;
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
      READY_PACED: return cycle % roi_pace == 0;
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

  function automatic logic [31:0] checkpoint_status(int checkpoint);
    return status_memory[checkpoint + 1][32 * revision_index +: 32];
  endfunction

  task automatic expect_idle(int checkpoint);
    wait_cycles(60);
    expect_read(ADDR_STATUS, checkpoint_status(checkpoint), OKAY);
  endtask

  task automatic expect_drop_flag(logic expected, string when);
    logic [31:0] status;
    logic [1:0] response;
    axi_read(ADDR_STATUS, status, response);
    check(response === OKAY && status[1] === expected,
          $sformatf("STATUS %h %s, hit_drop_seen expected %b", status, when, expected));
  endtask

  // Read HIT_DROPS and then STATUS, which must show the counted drops
  task automatic expect_drops_flagged(string when);
    logic [31:0] drops;
    logic [31:0] status;
    logic [1:0] response;
    axi_read(ADDR_HIT_DROPS, drops, response);
    check(response === OKAY && drops != 32'd0, $sformatf("HIT_DROPS %0d %s, the case must have dropped a hit by then", drops, when));
    axi_read(ADDR_STATUS, status, response);
    check(response === OKAY && status[1] === 1'b1,
          $sformatf("STATUS %h %s, hit_drop_seen expected 1", status, when));
    $display("cycle %0d: HIT_DROPS %0d, STATUS %h %s", cycle, drops, status, when);
  endtask

  // Poll HIT_DROPS and STATUS while hits stream, up to the given hit
  task automatic watch_drop_flag(int last_hit);
    logic [31:0] drops;
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    int set_polls;
    longint first_set;
    polls = 0;
    set_polls = 0;
    first_set = -1;
    while (hit_next < last_hit) begin
      axi_read(ADDR_HIT_DROPS, drops, response);
      axi_read(ADDR_STATUS, status, response);
      polls++;
      if (status[1] === 1'b1) begin
        set_polls++;
        if (first_set < 0) begin
          first_set = read_accept_cycle;
          $display("cycle %0d: hit_drop_seen first read 1 with %0d hits taken and HIT_DROPS %0d before it",
                   first_set, hit_next, drops);
        end
      end
    end
    check(set_polls >= 2, $sformatf("hit_drop_seen read 1 in %0d of %0d polls while hits streamed", set_polls, polls));
    $display("cycle %0d: %0d polls while hits streamed, hit_drop_seen 1 in %0d", cycle, polls, set_polls);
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
    expect_idle(checkpoint);
    $display("ROI records %0d, refined tracks %0d, %0d ROI and %0d refined mismatches",
             roi_seen, refined_seen, roi_errors, refined_errors);
    run_added_phase();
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
    logic [31:0] status;
    logic [1:0] response;
    bit roi_pending;
    bit refined_pending;
    run_phase(0);

    // Stall both outputs so records wait at the pins when the reset comes
    roi_mode = READY_LOW;
    refined_mode = READY_LOW;
    release_to(1);
    wait_sources(1);
    if (drop_flag)
      expect_drops_flagged("before rst_n");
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

    // Read STATUS in the first axi_clk cycle after the reset in the metal-only revision, else RADIUS_0
    if (drop_flag) begin
      axi_read(ADDR_STATUS, status, response);
      check(response === OKAY && status[31:1] === 31'd0,
            $sformatf("STATUS %h in the first cycle after core reset, hit_drop_seen expected 0", status));
      $display("cycle %0d: STATUS %h after core reset", cycle, status);
    end
    axi_read(ADDR_RADIUS, radius, response);
    check(radius === configured(ADDR_RADIUS, 32'd400) && response === OKAY,
          $sformatf("RADIUS_0 after core reset %0d, expected the configured %0d", radius,
                    configured(ADDR_RADIUS, 32'd400)));
    wait_sources(2);
    finish_run(0, zero);
  endtask

  task automatic run_axi_reset();
    logic [31:0] status;
    logic [1:0] response;
    int start;
    run_phase(0);
    if (drop_flag)
      expect_drops_flagged("before axi_rst_n");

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

    // Read STATUS in the first axi_clk cycle after the reset in the metal-only revision, then the
    // reset values, else the reset values from the first cycle
    if (drop_flag) begin
      axi_read(ADDR_STATUS, status, response);
      check(response === OKAY && status[31:2] === 30'd0 && status[1] === 1'b1,
            $sformatf("STATUS %h in the first cycle after AXI reset, hit_drop_seen expected kept at 1", status));
      $display("cycle %0d: STATUS %h after AXI reset", cycle, status);
    end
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
    if (drop_flag)
      expect_drop_flag(1'b0, "before the first hit");
    release_to(0);
    if (drop_flag)
      watch_drop_flag(sync_hit(0));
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

  // Offer one dropped hit at an offset from a COUNTER_CLEAR write, and judge the result by the
  // edge at which the drop is counted against the edge at which the clear acts
  task automatic clear_drop_trial(int index, int offset, output int distance, inout int earlier,
                                  inout int meeting, inout int later);
    logic [31:0] status;
    logic [31:0] values [4];
    logic [1:0] response;
    bit good;

    // Start from an idle engine, in which the hit is counted at a known edge
    axi_read(ADDR_STATUS, status, response);
    check(response === OKAY && status[0] === 1'b1,
          $sformatf("STATUS %h before clear trial %0d, engine expected idle", status, index));

    // Start the write two axi_clk cycles in, so that the smaller offsets put the drop ahead of the clear
    @(posedge axi_clk);
    fork
      begin
        repeat (2) @(posedge axi_clk);
        expect_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, OKAY);
      end
      begin
        repeat (offset) @(posedge clk);
        release_to(index);
      end
    join
    wait_sources(index);
    wait_cycles(10);

    // Both edges as cycle numbers. The clear acts at the first clk edge after the accepting axi_clk edge.
    distance = int'(hit_edges[sync_hit(index) - 1] + 1 + COUNT_EDGES - (write_accept_cycle + 1));
    read_counters(values);
    axi_read(ADDR_STATUS, status, response);
    if (distance < 0) begin
      earlier++;
      good = values[1] == 0 && values[2] == 0 && status[1] === 1'b0;
    end else if (distance == 0) begin
      meeting++;
      if (drop_flag)
        good = values[1] == 0 && values[2] == 0 && status[1] === 1'b0;
      else
        good = values[1] <= 1 && values[2] <= 1 && status[1] === 1'b0;
    end else begin
      later++;
      good = values[1] == 1 && values[2] == 1 && status[1] === drop_flag;
    end
    check(good && values[0] == 0 && values[3] == 0 && response === OKAY,
          $sformatf("clear trial %0d, drop counted %0d cycles after the clear: HIT_COUNT %0d HIT_DROPS %0d STATUS %h",
                    index, distance, values[1], values[2], status));
    $display("  clear trial %0d, offset %0d: drop counted %0d cycles after the clear, HIT_COUNT %0d HIT_DROPS %0d STATUS %h",
             index, offset, distance, values[1], values[2], status);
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
    int trials;
    int earlier;
    int meeting;
    int later;
    int distance;
    int offset;
    int meeting_offset;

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
    check(response === OKAY && data[31:2] == 0 && (drop_flag || !data[1]),
          $sformatf("STATUS %h response %b", data, response));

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
    expect_idle(0);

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
    if (drop_flag)
      expect_drop_flag(1'b1, "after a write of 0 to COUNTER_CLEAR");

    // Leave byte lane 0 off, so bit 0 is not written and nothing clears
    expect_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF, 4'b1110, OKAY);
    wait_cycles(10);
    expect_counters(0, zero);
    if (drop_flag)
      expect_drop_flag(1'b1, "after a COUNTER_CLEAR write without byte lane 0");

    // Clear with bit 0 written
    expect_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, OKAY);
    wait_cycles(10);
    read_counters(values);
    check(values[0] == 0 && values[1] == 0 && values[2] == 0 && values[3] == 0,
          $sformatf("counters after a quiet clear: %0d %0d %0d %0d", values[0], values[1], values[2], values[3]));
    if (drop_flag)
      expect_drop_flag(1'b0, "after a quiet counter clear");
    run_phase(1);
    expect_counters(1, zero);
    if (drop_flag)
      expect_drop_flag(checkpoint_status(1)[1], "after the traffic that follows the clear");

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
    if (drop_flag)
      expect_drop_flag(1'b0, "after a clear during hits");
    run_phase(3);
    wait_cycles(100);
    read_counters(previous);
    check(previous[0] == 3 && previous[1] == values[1], $sformatf("counters after the tracks of the event: %0d %0d",
                                                              previous[0], previous[1]));
    run_phase(4);
    expect_counters(2, previous);

    // A dropped hit against a counter clear, from a drop after the clear to one before it. Sync
    // point 5 fills the bin, each later one offers one hit, and the last two bring the event's
    // track marker and the traffic after the core reset.
    run_phase(5);
    wait_cycles(20);
    trials = sync_total - 8;
    check(trials >= 6, $sformatf("%0d clear trials in the case, the run aims at six distances", trials));
    earlier = 0;
    meeting = 0;
    later = 0;

    // The first trial finds the offset at which the two edges meet, because the delay from the
    // offset to the transfer depends on how the simulator orders the processes at an edge. The
    // others aim at distances from 2 cycles after the clear down to before it.
    clear_drop_trial(6, 4, distance, earlier, meeting, later);
    meeting_offset = 4 - distance;
    for (int trial = 1; trial < trials; trial++) begin
      offset = meeting_offset + 3 - trial;
      clear_drop_trial(6 + trial, offset < 0 ? 0 : offset, distance, earlier, meeting, later);
    end
    check(earlier > 0 && meeting > 0 && later > 0,
          $sformatf("clear trials: %0d drops before the clear, %0d at it and %0d after it; each needs one",
                    earlier, meeting, later));
    run_phase(sync_total - 2);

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
    run_phase(sync_total - 1);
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

  // Added phases

  // A phase's events follow the run's last event, so the engine sees one stream. Bits 47:44 of a
  // configuration entry give the sync point before which it is written.
  localparam int QUIET_CYCLES = 300;
  localparam int ROI_BUFFER = 10;
  localparam int AGE_PACE = 6;

  task automatic start_phase(string name);
    $display("cycle %0d: run %s goes on with case %s", cycle, test_name, name);
    expect_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, OKAY);
    wait_cycles(10);

    // Load the phase's case
    test_name = name;
    load_case();
    track_next = 0;
    track_limit = 0;
    hit_next = 0;
    hit_limit = 0;
    roi_position = 0;
    refined_position = 0;
    segment = 0;
  endtask

  task automatic write_staged(int index);
    int written;
    written = 0;
    for (int entry = 1; entry <= write_total; entry++) begin
      if (int'(config_memory[entry][47:44]) == index) begin
        expect_write(config_memory[entry][43:32], config_memory[entry][31:0], 4'hF, OKAY);
        written++;
      end
    end
    if (written > 0)
      $display("cycle %0d: %0d configuration writes before sync point %0d", cycle, written, index);
  endtask

  task automatic end_phase();
    wait_outputs(sync_total - 1);
    wait_cycles(200);
    check(roi_position == roi_total,
          $sformatf("scoreboard at ROI record %0d of %0d in case %s", roi_position, roi_total, test_name));
    check(refined_position == refined_total,
          $sformatf("scoreboard at refined track %0d of %0d in case %s", refined_position, refined_total,
                    test_name));
    expect_counters(0, zero);
    expect_idle(0);
    $display("case %s: %0d ROI records and %0d refined tracks compared, %0d ROI and %0d refined mismatches in the run",
             test_name, roi_position, refined_position, roi_errors, refined_errors);
  endtask

  // Radii with every digit triplet
  task automatic radii_phase();
    for (int index = 0; index < sync_total; index++) begin
      write_staged(index);
      run_phase(index);
    end
  endtask

  // Queue entries refilled behind older ones
  // Pass two stops at 8 held records, two credits short of the next track, so two records are
  // let out for that track to fill the buffer. At one record in six cycles the holds then end at
  // least 24 cycles apart, and every queue refills its entry before the next hold ends.
  task automatic queue_age_phase();
    int quiet;
    int taken;
    write_staged(0);

    // Stall until the hits stop
    roi_mode = READY_LOW;
    release_to(0);
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = hit_valid && hit_ready_s ? 0 : quiet + 1;
    end
    check(4 * refined_position - roi_position == ROI_BUFFER - 2,
          $sformatf("%0d ROI records held at the stalled link, expected %0d", 4 * refined_position - roi_position,
                    ROI_BUFFER - 2));

    // Let two records out
    @(negedge clk);
    taken = roi_position;
    roi_mode = READY_HIGH;
    while (roi_position < taken + 1)
      @(negedge clk);
    roi_mode = READY_LOW;
    repeat (100)
      @(negedge clk);
    check(roi_position == taken + 2 && 4 * refined_position - roi_position == ROI_BUFFER,
          $sformatf("%0d ROI records taken and %0d held, expected 2 and %0d", roi_position - taken,
                    4 * refined_position - roi_position, ROI_BUFFER));

    // Paced release
    $display("cycle %0d: %0d of %0d hits taken, roi_ready high on one cycle in %0d", cycle, hit_next,
             sync_hit(0), AGE_PACE);
    roi_pace = AGE_PACE;
    roi_mode = READY_PACED;
    wait_sources(0);
    wait_outputs(0);
    roi_mode = READY_HIGH;
  endtask

  // Event order across core resets and skips
  // A sync point before a limit stop gives the transfers that the limit lets through, and the
  // next one those offered. The sources run to the second while the first must hold.
  localparam int HOLD_CYCLES = 200;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int PAUSE_RESETS = 6;
  localparam int PAUSE_GAP = 60;
  localparam int SKIP_WAIT = 200;

  // Steps of the event-order phases, one for each sync point
  // Each task is inlined at every call, so the phases share one loop to keep the bench's
  // compiled size down.
  localparam int STEP_RUN = 0;
  localparam int STEP_SETTLE = 1;
  localparam int STEP_HOLD = 2;
  localparam int STEP_RESET_HOLD = 3;
  localparam int STEP_PAUSE_HOLD = 4;
  localparam int STEP_OFFERED = 5;
  localparam int STEP_ENTER = 6;
  localparam int STEP_LIMIT_RESET = 7;

  // Check that the sources stop at a sync point while more is offered
  task automatic expect_held(int index, string limit);
    int waited;
    wait_sources(index);
    waited = 0;
    while (waited < HOLD_CYCLES && track_next == sync_track(index) && hit_next == sync_hit(index)) begin
      @(posedge clk);
      waited++;
    end
    check(track_next == sync_track(index) && hit_next == sync_hit(index),
          $sformatf("%0d tracks and %0d hits taken %0d cycles into the hold at sync point %0d, the %s lets %0d and %0d through",
                    track_next, hit_next, waited, index, limit, sync_track(index), sync_hit(index)));
    check((trk_valid && track_next < track_limit) || (hit_valid && hit_next < hit_limit),
          $sformatf("no transfer offered in the hold at sync point %0d", index));
    $display("cycle %0d: %s held the sources at track %0d and hit %0d for %0d cycles (trk_valid %b trk_ready %b hit_valid %b hit_ready %b)",
             cycle, limit, track_next, hit_next, waited, trk_valid, trk_ready_s, hit_valid, hit_ready_s);
  endtask

  task automatic reset_cycle();
    core_reset_begin();
    wait_cycles(RESET_CYCLES);
    core_reset_end();
  endtask

  task automatic order_phase(string name);
    int steps [$];
    int waited;
    string limit;
    case (name)
      // Track stream six events ahead of the hits through a core reset, then hits of one event alone
      "order_reset_lead": steps = '{STEP_SETTLE, STEP_HOLD, STEP_OFFERED, STEP_RESET_HOLD, STEP_OFFERED, STEP_RUN};
      // Track source paused through repeated core resets
      "order_reset_pause": steps = '{STEP_RUN, STEP_PAUSE_HOLD, STEP_OFFERED, STEP_RUN};
      // Hit stream held by its limit through a core reset of two edges, then more old tracks than the context table holds
      "order_reset_held": steps = '{STEP_RUN, STEP_LIMIT_RESET, STEP_OFFERED, STEP_RUN};
      // Hits five and ten events ahead of the only track
      "order_skips": steps = '{STEP_RUN, STEP_RUN, STEP_ENTER};
      default: ;
    endcase
    check(steps.size() == sync_total, $sformatf("case %s has %0d sync points for %0d steps", name, sync_total,
                                                steps.size()));
    foreach (steps[index]) begin
      case (steps[index])
        STEP_OFFERED: ;

        // Offer the next point's transfers and check that a limit holds the sources here
        STEP_HOLD, STEP_RESET_HOLD, STEP_PAUSE_HOLD, STEP_LIMIT_RESET: begin
          if (steps[index] == STEP_RESET_HOLD)
            reset_cycle();
          release_to(index + 1);
          limit = "track advance limit";
          if (steps[index] == STEP_PAUSE_HOLD || steps[index] == STEP_LIMIT_RESET)
            limit = "hit advance limit";
          if (steps[index] == STEP_PAUSE_HOLD) begin
            for (int round = 0; round < PAUSE_RESETS; round++) begin
              wait_cycles(PAUSE_GAP);
              reset_cycle();
            end
            wait_cycles(PAUSE_GAP);
            check(hit_next == sync_hit(index),
                  $sformatf("%0d hits taken in the pause, the hit advance limit lets %0d through", hit_next,
                            sync_hit(index)));

            // The limit holds through one more reset, which loses every hit taken so far
            reset_cycle();
          end

          // Hold rst_n low across two clk edges once the limit holds, which loses every hit taken
          if (steps[index] == STEP_LIMIT_RESET) begin
            expect_held(index, limit);
            core_reset_begin();
            @(posedge clk);
            core_reset_end();
          end
          if (steps[index] == STEP_PAUSE_HOLD || steps[index] == STEP_LIMIT_RESET)
            check(roi_position < roi_total && entry_segment_roi(roi_position) == segment,
                  $sformatf("case %s expects its next output after other than %0d core resets", name, segment));
          expect_held(index, limit);
        end

        // Run the sources to the point and wait for its outputs
        default: begin
          release_to(index);

          // The first track must enter although the hits are ten events ahead of it
          if (steps[index] == STEP_ENTER) begin
            waited = 0;
            while (track_next == sync_track(index - 1) && waited < SKIP_WAIT) begin
              @(posedge clk);
              waited++;
            end
            if (track_next == sync_track(index - 1)) begin
              fail($sformatf("track of event %0d not taken in %0d cycles with hits up to event %0d taken, trk_ready %b",
                             track_entry(track_next)[67:64], SKIP_WAIT, hit_entry(hit_next - 1)[43:40], trk_ready_s));
              abort_run();
            end
          end
          wait_sources(index);
          wait_outputs(index);

          // Let the writer start the hit's event, so that W is that event when the markers come
          if (steps[index] == STEP_SETTLE)
            wait_cycles(SETTLE_CYCLES);
        end
      endcase
    end
  endtask

  // First tracks after a reset of both domains
  // Each round resets both domains and releases the hits one edge before the tracks, so that
  // the first track is taken at the edge at which the first hit leaves the hit writer's input
  // register, while neither stream has a position. That track must take its number from the
  // hit. The rounds start at the 16 port events in turn. The tracks of the event being written
  // then follow with trk_valid held high, and with the context table empty no limit may hold
  // them, so each must be taken at the edge after the one before.
  localparam int BOTH_RESET_SETTLE = 8;
  localparam int BACK_TO_BACK_WAIT = 40;

  task automatic both_reset_phase();
    int waited;
    int first_track;
    int first_hit;
    for (int index = 0; index < sync_total; index++) begin
      first_track = track_next;
      first_hit = hit_next;

      // Reset both domains across the same clk edges
      core_reset_begin();
      axi_rst_n = 1'b0;
      axi_in_reset = 1'b1;
      wait_cycles(RESET_CYCLES);
      core_reset_end();
      axi_rst_n = 1'b1;
      axi_in_reset = 1'b0;
      $display("cycle %0d: axi_rst_n released with rst_n", cycle);
      wait_cycles(BOTH_RESET_SETTLE);

      // Write the configuration again, since the AXI reset cleared it
      write_staged(0);

      // Release the hits, then the tracks one edge later
      @(posedge clk);
      hit_limit = sync_hit(index);
      @(posedge clk);
      track_limit = sync_track(index);
      $display("cycle %0d: hits released one edge before %0d tracks of event %0d", cycle, track_limit - first_track,
               track_entry(first_track)[67:64]);

      // Check the first track's edge and the edges of the rest
      waited = 0;
      while (track_next < track_limit && waited < BACK_TO_BACK_WAIT) begin
        @(posedge clk);
        waited++;
      end
      check(track_next > first_track && hit_next > first_hit && track_edges[first_track] == hit_edges[first_hit] + 1,
            $sformatf("first track taken at cycle %0d and first hit at cycle %0d, the round needs the track one edge after the hit",
                      track_next > first_track ? track_edges[first_track] : -1,
                      hit_next > first_hit ? hit_edges[first_hit] : -1));
      for (int track = first_track + 1; track < track_next; track++)
        check(track_edges[track] == track_edges[track - 1] + 1,
              $sformatf("track %0d taken %0d edges after track %0d with trk_valid held high, no limit or full table allows a gap",
                        track, track_edges[track] - track_edges[track - 1], track - 1));
      check(track_next == track_limit,
            $sformatf("%0d of %0d tracks taken in %0d cycles with trk_valid held high", track_next - first_track,
                      track_limit - first_track, BACK_TO_BACK_WAIT));
      if (track_next > first_track)
        $display("cycle %0d: %0d tracks taken from cycle %0d, the first hit at cycle %0d", cycle,
                 track_next - first_track, track_edges[first_track], hit_edges[first_hit]);
      wait_sources(index);
      wait_outputs(index);
    end
  endtask

  // Sustained rates with full windows in one bank
  // Sync point 0 lets the hits run alone, and the tracks start behind them, so that the track
  // of each one-track event is taken TRACK_LAG cycles after the edge that takes the event's
  // last hit, and the first track of each two-track event 16 cycles earlier. +track_lag=N
  // sets another lag. The rates run from the first to the last transfer of each stream.
  // Cycles per hit must be below 1.0005 and cycles per track below 16.05, the values that
  // print as 1.000 and 16.0. The sums are compared as integers, so no rounding of reals decides.
  localparam int TRACK_LAG = 0;

  task automatic bank_rate_phase();
    int lag;
    int first_last;
    int event_index;
    int last_hits [$];
    longint lag_worst;
    real hit_rate;
    real track_rate;
    if (!$value$plusargs("track_lag=%d", lag))
      lag = TRACK_LAG;
    write_staged(0);
    for (int index = 0; index < hit_total; index++)
      if (hit_entry(index)[44])
        last_hits.push_back(index);
    first_last = last_hits[0];
    track_first_edge = -1;
    tracks_measured = 0;
    hit_first_edge = -1;
    hits_measured = 0;

    // Start the tracks behind the hits, which come one in every cycle
    release_to(0);
    while (hit_next == 0)
      @(posedge clk);
    while (cycle + 2 < hit_edges[0] + first_last + lag)
      @(posedge clk);
    release_to(1);
    wait_sources(1);

    // Lag of each event's first track behind the event's last hit
    lag_worst = -1000;
    event_index = 0;
    for (int index = 0; index < track_total; index++) begin
      if (index == 0 || track_entry(index - 1)[68]) begin
        if (track_edges[index] - hit_edges[last_hits[event_index]] > lag_worst)
          lag_worst = track_edges[index] - hit_edges[last_hits[event_index]];
        event_index++;
      end
    end
    check(track_edges[0] - hit_edges[first_last] == lag,
          $sformatf("first track taken %0d cycles after its event's last hit, the phase aims at %0d",
                    track_edges[0] - hit_edges[first_last], lag));
    hit_rate = real'(hit_last_edge - hit_first_edge) / real'(hits_measured - 1);
    track_rate = real'(track_last_edge - track_first_edge) / real'(tracks_measured - 1);
    $display("case %s: first tracks taken up to %0d cycles after their event's last hit", test_name, lag_worst);
    $display("case %s: %.3f cycles per hit over %0d hits, %.1f cycles per track over %0d tracks", test_name,
             hit_rate, hits_measured, track_rate, tracks_measured);
    check(2000 * (hit_last_edge - hit_first_edge) < 2001 * longint'(hits_measured - 1),
          $sformatf("%.4f cycles per hit with full windows in one bank, 1.000 required", hit_rate));
    check(20 * (track_last_edge - track_first_edge) < 321 * longint'(tracks_measured - 1),
          $sformatf("%.3f cycles per track with full windows in one bank, 16.0 required", track_rate));
    wait_outputs(1);
  endtask

  // Sustained rates with hits for bins that the event two before still holds
  // Each part has two sync points, its tracks and then its hits. The tracks run first, and the
  // hits are released so that the first hit is taken REUSED_HIT_DELAY cycles after the first
  // track. While the hits come one in every cycle, the track of a one-track event is then taken
  // 20 cycles before the event's last hit. The rates and their limits are those of
  // bank_rate_phase.
  localparam int REUSED_HIT_DELAY = 5;

  int hit_refusals = 0;
  always @(posedge clk)
    if (hit_valid && !hit_ready_s)
      hit_refusals++;

  task automatic reused_bin_phase(int parts);
    int first_track;
    int first_hit;
    int last_hit;
    int event_start;
    int refusals;
    longint lead;
    longint lead_least;
    longint lead_most;
    real hit_rate;
    real track_rate;
    check(sync_total == 2 * parts, $sformatf("case %s has %0d sync points, the phase takes %0d", test_name,
                                            sync_total, 2 * parts));
    write_staged(0);
    for (int part = 0; part < parts; part++) begin
      first_track = track_next;
      first_hit = hit_next;
      track_first_edge = -1;
      tracks_measured = 0;
      hit_first_edge = -1;
      hits_measured = 0;
      refusals = hit_refusals;

      // Start the hits behind the first track
      release_to(2 * part);
      while (track_next == first_track)
        @(posedge clk);
      while (cycle + 2 < track_edges[first_track] + REUSED_HIT_DELAY)
        @(posedge clk);
      release_to(2 * part + 1);
      wait_sources(2 * part + 1);
      refusals = hit_refusals - refusals;

      // Lead of each event's first track on the event's last hit
      lead_least = 1 << 30;
      lead_most = -(1 << 30);
      last_hit = first_hit;
      event_start = first_track;
      for (int index = first_track; index < track_next; index++) begin
        if (!track_entry(index)[68])
          continue;
        while (!hit_entry(last_hit)[44])
          last_hit++;
        lead = hit_edges[last_hit] - track_edges[event_start];
        if (lead < lead_least)
          lead_least = lead;
        if (lead > lead_most)
          lead_most = lead;
        last_hit++;
        event_start = index + 1;
      end
      check(hit_edges[first_hit] - track_edges[first_track] == REUSED_HIT_DELAY,
            $sformatf("part %0d: first hit taken %0d cycles after the first track, the phase aims at %0d", part + 1,
                      hit_edges[first_hit] - track_edges[first_track], REUSED_HIT_DELAY));
      check(lead_least >= 0, $sformatf("part %0d: a first track taken %0d cycles after its event's last hit",
                                       part + 1, -lead_least));

      // Rates of this part
      hit_rate = real'(hit_last_edge - hit_first_edge) / real'(hits_measured - 1);
      track_rate = real'(track_last_edge - track_first_edge) / real'(tracks_measured - 1);
      $display("case %s part %0d: first tracks taken %0d to %0d cycles before their event's last hit", test_name,
               part + 1, lead_least, lead_most);
      $display("case %s part %0d: %.3f cycles per hit over %0d hits, %.1f cycles per track over %0d tracks",
               test_name, part + 1, hit_rate, hits_measured, track_rate, tracks_measured);
      $display("case %s part %0d: hit_ready low on %0d cycles of an offered hit", test_name, part + 1, refusals);
      check(2000 * (hit_last_edge - hit_first_edge) < 2001 * longint'(hits_measured - 1),
            $sformatf("part %0d: %.4f cycles per hit with hits for held bins, 1.000 required", part + 1, hit_rate));
      check(20 * (track_last_edge - track_first_edge) < 321 * longint'(tracks_measured - 1),
            $sformatf("part %0d: %.3f cycles per track with hits for held bins, 16.0 required", part + 1,
                      track_rate));
      wait_outputs(2 * part + 1);
    end
  endtask

  // Hits of several events queued for one word
  // The tracks of the first event take 8 of the 10 ROI credits while the link is stalled, so
  // the pass two of the next track waits and keeps its bins held. The link stays stalled until
  // the hit stream has been quiet for QUIET_CYCLES. The stream must stop before its end, because
  // the last hit of the event that fills the write queue waits for room.
  task automatic stacked_hit_phase();
    int quiet;
    int fillers;
    fillers = 1;
    while (!track_entry(fillers - 1)[68])
      fillers++;
    roi_mode = READY_LOW;
    release_to(0);
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = hit_valid && hit_ready_s ? 0 : quiet + 1;
    end
    $display("cycle %0d: hit stream held at hit %0d of %0d, %0d refined tracks out and %0d ROI records held",
             cycle, hit_next, sync_hit(0), refined_position, 4 * refined_position - roi_position);
    check(hit_next < sync_hit(0),
          $sformatf("all %0d hits taken with the ROI link stalled, the full write queue must hold the stream", hit_next));
    check(refined_position == fillers && 4 * refined_position - roi_position == ROI_BUFFER - 2,
          $sformatf("%0d refined tracks out and %0d ROI records held at the stalled link, expected %0d and %0d",
                    refined_position, 4 * refined_position - roi_position, fillers, ROI_BUFFER - 2));

    // Let everything drain
    roi_mode = READY_HIGH;
    wait_sources(0);
    wait_outputs(0);
  endtask

  // First events after a reset
  // Each round has three sync points: marker events up to the event before, the tracks of the
  // first event, and the rest. Edge k is the kth clk edge after rst_n rises. The tracks are
  // released so that the first is taken at edge FIRST_TRACK_EDGE, and the rest so that the
  // first event's one hit transfer and the next event's first track are taken at edge
  // FIRST_HIT_EDGE, with the next event's hits at the edges after it. A limit is raised between
  // edges, two edges before its first transfer, since a source takes one edge to offer after a
  // stop. A round that falls short of its outputs is reported and the phase goes on, because
  // the next reset brings the scoreboard back to the next round.
  localparam int FIRST_TRACK_EDGE = 28;
  localparam int FIRST_HIT_EDGE = 50;
  localparam int ROUND_WAIT = 2000;

  task automatic first_event_phase(bit both_domains);
    longint released;
    int round;
    int first_track;
    int first_hit;
    int early;
    int waited;
    int round_errors;
    bit holding;
    logic [31:0] status;
    logic [1:0] response;
    for (int index = 0; index + 2 < sync_total; index += 3) begin
      round = index / 3;
      round_errors = errors;

      // Run the markers and check that the engine is idle
      release_to(index);
      wait_sources(index);
      wait_cycles(SETTLE_CYCLES);
      axi_read(ADDR_STATUS, status, response);
      check(response === OKAY && status[0] === 1'b1,
            $sformatf("round %0d: STATUS %h before the reset, the round starts from an idle engine", round, status));

      // Reset the core alone for two edges, or both domains
      if (both_domains) begin
        core_reset_begin();
        axi_rst_n = 1'b0;
        axi_in_reset = 1'b1;
        wait_cycles(RESET_CYCLES);
        core_reset_end();
        axi_rst_n = 1'b1;
        axi_in_reset = 1'b0;
        $display("cycle %0d: axi_rst_n released with rst_n", cycle);
      end else begin
        core_reset_begin();
        @(posedge clk);
        core_reset_end();
      end
      released = cycle;
      first_track = track_next;
      first_hit = hit_next;

      // Release the first event's tracks
      while (cycle < released + FIRST_TRACK_EDGE - 2)
        @(negedge clk);
      track_limit = sync_track(index + 1);
      hit_limit = sync_hit(index + 1);

      // Release the rest
      while (cycle < released + FIRST_HIT_EDGE - 2)
        @(negedge clk);
      early = track_next;
      holding = trk_valid && !trk_ready;
      track_limit = sync_track(index + 2);
      hit_limit = sync_hit(index + 2);
      $display("cycle %0d: round %0d, %0d of %0d tracks of event %0d taken before the first hit, trk_ready %b",
               cycle, round, early - first_track, sync_track(index + 1) - first_track,
               track_entry(first_track)[67:64], trk_ready);
      wait_sources(index + 2);

      // Check the edges of the transfers
      for (int track = first_track; track < early; track++)
        check(track_edges[track] - released + 1 == FIRST_TRACK_EDGE + track - first_track,
              $sformatf("round %0d: track %0d taken at edge %0d after the reset, the round needs edge %0d", round,
                        track - first_track, track_edges[track] - released + 1, FIRST_TRACK_EDGE + track - first_track));
      check(early == sync_track(index + 1) || holding,
            $sformatf("round %0d: %0d of %0d tracks taken before the first hit with the port not holding", round,
                      early - first_track, sync_track(index + 1) - first_track));
      if (early == sync_track(index + 1))
        check(track_edges[early] - released + 1 == FIRST_HIT_EDGE,
              $sformatf("round %0d: first track of the next event taken at edge %0d, the round needs edge %0d", round,
                        track_edges[early] - released + 1, FIRST_HIT_EDGE));
      for (int hit = first_hit; hit < hit_next; hit++)
        check(hit_edges[hit] - released + 1 == FIRST_HIT_EDGE + hit - first_hit,
              $sformatf("round %0d: hit %0d taken at edge %0d after the reset, the round needs edge %0d", round,
                        hit - first_hit, hit_edges[hit] - released + 1, FIRST_HIT_EDGE + hit - first_hit));

      // Wait for every output of the round, then read the counters
      waited = 0;
      while ((roi_position < sync_roi(index + 2) || refined_position < sync_refined(index + 2)) && waited < ROUND_WAIT) begin
        @(posedge clk);
        waited++;
      end
      check(roi_position == sync_roi(index + 2) && refined_position == sync_refined(index + 2),
            $sformatf("round %0d: %0d of %0d ROI records and %0d of %0d refined tracks out after %0d cycles", round,
                      roi_position, sync_roi(index + 2), refined_position, sync_refined(index + 2), waited));
      expect_counters(round + 1, zero);
      $display("cycle %0d: round %0d done, %0d ROI records and %0d refined tracks compared, %0d errors in the round",
               cycle, round, roi_position, refined_position, errors - round_errors);
    end
  endtask

  task automatic run_added_phase();
    string phases [$];
    case (test_name)
      "axi": phases = '{"axi_radii"};
      "roi_stall": phases = '{"stacked_hits"};
      "handover": phases = '{"handover_age"};
      "held_bins": phases = '{"full_windows", "reused_bins", "reused_layers"};
      "core_reset": phases = '{"order_reset_lead", "order_reset_pause", "order_reset_held", "first_event_reset"};
      "realign": phases = '{"order_skips"};
      "axi_reset": phases = '{"order_reset_both", "first_event_both"};
      default: ;
    endcase
    foreach (phases[index]) begin
      start_phase(phases[index]);
      case (phases[index])
        "axi_radii": radii_phase();
        "handover_age": queue_age_phase();
        "full_windows": bank_rate_phase();
        "reused_bins": reused_bin_phase(2);
        "reused_layers": reused_bin_phase(1);
        "stacked_hits": stacked_hit_phase();
        "order_reset_both": both_reset_phase();
        "first_event_reset", "first_event_both": first_event_phase(phases[index] == "first_event_both");
        default: order_phase(phases[index]);
      endcase
      end_phase();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("revision=%s", revision)) begin
      case (revision)
        "base": revision_index = 0;
        "eco": revision_index = 1;
        "meco": revision_index = 2;
        default: begin
          $display("unknown revision %s, expected base, eco or meco", revision);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
    drop_flag = revision == "meco";
    #1;
    $display("run %s, revision %s, clk period %.3f ns", test_name, revision, period_ns);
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
