// Netlist reset testbench

`timescale 1ns / 1ps

module netlist_reset_tb;

  localparam real CLK_PERIOD_NS = 12.475;
  localparam real AXI_PHASE_NS = 0.5;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 400;
  localparam int HANDSHAKE_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 3;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h00c;
  localparam logic [11:0] TRACK_COUNT_ADDRESS = 12'h060;
  localparam logic [11:0] HIT_COUNT_ADDRESS = 12'h064;
  localparam logic [31:0] ID_VALUE = 32'h4b52_4f49;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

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
  logic        roi_ready = 1'b1;
  wire  [47:0] roi_data;
  wire         ref_valid;
  logic        ref_ready = 1'b1;
  wire  [95:0] ref_data;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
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
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(AXI_PHASE_NS);
    forever #(CLK_PERIOD_NS) axi_clk = ~axi_clk;
  end

  // Control outputs
  localparam int CONTROL_COUNT = 21;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "trk_ready", "hit_ready", "roi_valid", "ref_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]", "s_axi_rresp[0]",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };

  wire [CONTROL_COUNT-1:0] control = {
    trk_ready, hit_ready, roi_valid, ref_valid,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    s_axi_arready, s_axi_rvalid, s_axi_rresp,
    scan_out
  };

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples [CONTROL_COUNT];
  realtime first_known [CONTROL_COUNT];
  int errors = 0;

  // Sample the outputs between edges
  // Outputs of both domains settle within a few time units of their rising
  // edges, so the falling edge of clk is a safe point for all of them.
  always @(negedge clk) begin
    for (int bit_index = 0; bit_index < CONTROL_COUNT; bit_index++) begin
      int position;
      position = CONTROL_COUNT - 1 - bit_index;
      if (!$isunknown(control[position]) && first_known[bit_index] < 0) begin
        first_known[bit_index] = $realtime;
      end
      if (checking && $isunknown(control[position])) begin
        unknown_samples[bit_index]++;
        if (unknown_samples[bit_index] <= REPORT_LIMIT) begin
          $display("reset: %s is %b at %0t", CONTROL_NAMES[bit_index], control[position], $time);
        end
      end
    end
    if (checking) begin
      samples++;
    end
  end

  // Count output transfers
  int roi_records = 0;
  int refined_tracks = 0;

  always @(posedge clk) begin
    if (checking && roi_valid === 1'b1 && roi_ready) begin
      roi_records++;
    end
    if (checking && ref_valid === 1'b1 && ref_ready) begin
      refined_tracks++;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("reset: FAIL, %s at %0t", message, $time);
  endtask

  // Drive one transfer on each stream
  task automatic send_hit(input logic [3:0] event_number, input logic [1:0] layer, input logic [13:0] phi,
                          input logic last);
    int waited;
    @(negedge clk);
    hit_data = {layer, phi[13], phi[12:8], 6'd3, 12'd0, phi};
    hit_event = event_number;
    hit_last = last;
    hit_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hit_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (hit_ready !== 1'b1) begin
      fail($sformatf("hit of layer %0d not accepted", layer));
    end
    @(negedge clk);
    hit_valid = 1'b0;
    hit_last = 1'b0;
  endtask

  task automatic send_track(input logic [3:0] event_number, input logic [15:0] phi0, input logic last);
    int waited;
    @(negedge clk);
    trk_data = {8'h80, 14'd0, 12'd0, 14'd0, phi0};
    trk_event = event_number;
    trk_last = last;
    trk_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (trk_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (trk_ready !== 1'b1) begin
      fail("track not accepted");
    end
    @(negedge clk);
    trk_valid = 1'b0;
    trk_last = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_TIMEOUT);
    if (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      fail($sformatf("write to 0x%03h not accepted", address));
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_TIMEOUT) begin
      @(negedge axi_clk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail($sformatf("no response to the write of 0x%03h", address));
    end else if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of 0x%03h answered %b", address, s_axi_bresp));
    end
    @(posedge axi_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (s_axi_arready !== 1'b1) begin
      fail($sformatf("read of 0x%03h not accepted", address));
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_TIMEOUT) begin
      @(negedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("no data for the read of 0x%03h", address));
    end else if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
    end
    @(posedge axi_clk);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    $display("reset: read 0x%03h = 0x%08h", address, data);
    if (data !== expected) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  initial begin
    logic [31:0] data;

    $timeformat(-9, 1, " ns", 0);
    for (int bit_index = 0; bit_index < CONTROL_COUNT; bit_index++) begin
      unknown_samples[bit_index] = 0;
      first_known[bit_index] = -1.0;
    end

    // Hold both resets with the clocks running
    $display("reset: both resets asserted for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release both resets between edges
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset: both resets released at %0t", $time);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Check the idle outputs
    checking = 1'b1;
    $display("reset: checking control outputs from %0t", $time);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset: %0d idle cycles checked", IDLE_CYCLES);

    // Offer a few transfers
    $display("reset: AXI reads and a write");
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(STATUS_ADDRESS, 32'h1);
    axi_write(SCRATCH_ADDRESS, 32'h5a5a_1234);
    expect_read(SCRATCH_ADDRESS, 32'h5a5a_1234);

    $display("reset: one event of four hits and one track");
    for (int layer = 0; layer < 4; layer++) begin
      send_hit(4'd0, 2'(layer), 14'h0400, layer == 3);
    end
    send_track(4'd0, 16'h1000, 1'b1);
    repeat (DRAIN_CYCLES) @(posedge clk);

    expect_read(TRACK_COUNT_ADDRESS, 32'd1);
    expect_read(HIT_COUNT_ADDRESS, 32'd4);
    expect_read(STATUS_ADDRESS, 32'h1);
    checking = 1'b0;

    // Report
    $display("reset: %0d samples of %0d control outputs", samples, CONTROL_COUNT);
    for (int bit_index = 0; bit_index < CONTROL_COUNT; bit_index++) begin
      if (unknown_samples[bit_index] != 0) begin
        fail($sformatf("%s unknown in %0d samples", CONTROL_NAMES[bit_index], unknown_samples[bit_index]));
      end else if (first_known[bit_index] >= 0) begin
        $display("reset: %s known from %0t", CONTROL_NAMES[bit_index], first_known[bit_index]);
      end
    end
    $display("reset: %0d ROI records and %0d refined tracks", roi_records, refined_tracks);
    if (roi_records != 4 || refined_tracks != 1) begin
      fail("expected 4 ROI records and 1 refined track");
    end

    if (errors == 0) begin
      $display("NETLIST RESET PASS");
    end else begin
      $error("reset: %0d failed checks", errors);
      $display("NETLIST RESET FAIL");
    end
    $finish;
  end

endmodule
