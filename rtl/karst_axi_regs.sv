// AXI4-Lite register file

module karst_axi_regs (
  input  logic        axi_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        axi_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        inc_track,
  input  logic        inc_hit,
  input  logic        inc_hit_drop,
  input  logic        inc_track_drop,
  input  logic        engine_idle,
  output logic [47:0] radius,
  output logic [31:0] phi_base,
  output logic [31:0] phi_scale,
  output logic [31:0] z_window,
  output logic [31:0] refit_a,
  output logic [31:0] refit_b,
  output logic [2:0]  min_match
);

  // Address groups of four words (byte address bits 11:4)
  localparam logic [7:0] GROUP_CONTROL = 8'h00;
  localparam logic [7:0] GROUP_RADIUS = 8'h01;
  localparam logic [7:0] GROUP_PHI_WINDOW = 8'h02;
  localparam logic [7:0] GROUP_Z_WINDOW = 8'h03;
  localparam logic [7:0] GROUP_REFIT = 8'h04;
  localparam logic [7:0] GROUP_MIN_MATCH = 8'h05;
  localparam logic [7:0] GROUP_COUNTERS = 8'h06;

  // Words of the control group
  localparam logic [1:0] WORD_ID = 2'd0;
  localparam logic [1:0] WORD_COUNTER_CLEAR = 2'd1;
  localparam logic [1:0] WORD_STATUS = 2'd2;
  localparam logic [1:0] WORD_SCRATCH = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4b52_4f49;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Write handshake
  logic       write_ready_q;
  logic       write_fire;
  logic [7:0] write_group;
  logic [1:0] write_word;

  assign write_fire = write_ready_q && s_axi_awvalid && s_axi_wvalid;
  assign write_group = s_axi_awaddr[11:4];
  assign write_word = s_axi_awaddr[3:2];
  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;

  // Decode the write target
  logic       write_scratch;
  logic       write_min_match;
  logic       write_clear;
  logic [3:0] write_radius;
  logic [3:0] write_phi_window;
  logic [3:0] write_z_window;
  logic [3:0] write_refit;
  logic       write_legal;

  always_comb begin
    write_scratch = 1'b0;
    write_min_match = 1'b0;
    write_clear = 1'b0;
    write_radius = 4'b0000;
    write_phi_window = 4'b0000;
    write_z_window = 4'b0000;
    write_refit = 4'b0000;
    write_legal = 1'b1;
    case (write_group)
      GROUP_CONTROL: begin
        write_clear = (write_word == WORD_COUNTER_CLEAR);
        write_scratch = (write_word == WORD_SCRATCH);
        write_legal = write_clear || write_scratch;
      end
      GROUP_RADIUS:     write_radius[write_word] = 1'b1;
      GROUP_PHI_WINDOW: write_phi_window[write_word] = 1'b1;
      GROUP_Z_WINDOW:   write_z_window[write_word] = 1'b1;
      GROUP_REFIT:      write_refit[write_word] = 1'b1;
      GROUP_MIN_MATCH: begin
        write_min_match = (write_word == 2'd0);
        write_legal = write_min_match;
      end
      default: write_legal = 1'b0;
    endcase
  end

  // Write channel registers
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready_q <= !write_ready_q && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_legal ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Configuration registers, each on its own gated clock
  logic [31:0] scratch_q;
  logic        scratch_clk;
  logic        min_match_clk;

  // Open the gates in reset too, because the reset is synchronous
  karst_clock_gate u_scratch_gate (
    .clk(axi_clk),
    .enable((write_fire && write_scratch) || !axi_rst_n),
    .scan_en(scan_en),
    .gclk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!axi_rst_n) begin
      scratch_q <= 32'd0;
    end else begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (s_axi_wstrb[byte_index]) begin
          scratch_q[byte_index*8 +: 8] <= s_axi_wdata[byte_index*8 +: 8];
        end
      end
    end
  end

  karst_clock_gate u_min_match_gate (
    .clk(axi_clk),
    .enable((write_fire && write_min_match) || !axi_rst_n),
    .scan_en(scan_en),
    .gclk(min_match_clk)
  );

  always_ff @(posedge min_match_clk) begin
    if (!axi_rst_n) begin
      min_match <= 3'd2;
    end else if (s_axi_wstrb[0]) begin
      min_match <= s_axi_wdata[2:0];
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    localparam logic [11:0] RADIUS_RESET = 12'(400 + 300 * layer);

    logic        radius_clk;
    logic        phi_window_clk;
    logic        z_window_clk;
    logic        refit_clk;
    logic [11:0] radius_q;
    logic [7:0]  phi_base_q;
    logic [7:0]  phi_scale_q;
    logic [7:0]  z_window_q;
    logic [7:0]  refit_a_q;
    logic [7:0]  refit_b_q;

    // Radius
    karst_clock_gate u_radius_gate (
      .clk(axi_clk),
      .enable((write_fire && write_radius[layer]) || !axi_rst_n),
      .scan_en(scan_en),
      .gclk(radius_clk)
    );

    always_ff @(posedge radius_clk) begin
      if (!axi_rst_n) begin
        radius_q <= RADIUS_RESET;
      end else begin
        if (s_axi_wstrb[0]) begin
          radius_q[7:0] <= s_axi_wdata[7:0];
        end
        if (s_axi_wstrb[1]) begin
          radius_q[11:8] <= s_axi_wdata[11:8];
        end
      end
    end

    // Phi window base and scale
    karst_clock_gate u_phi_window_gate (
      .clk(axi_clk),
      .enable((write_fire && write_phi_window[layer]) || !axi_rst_n),
      .scan_en(scan_en),
      .gclk(phi_window_clk)
    );

    always_ff @(posedge phi_window_clk) begin
      if (!axi_rst_n) begin
        phi_base_q <= 8'd24;
        phi_scale_q <= 8'd16;
      end else begin
        if (s_axi_wstrb[0]) begin
          phi_base_q <= s_axi_wdata[7:0];
        end
        if (s_axi_wstrb[1]) begin
          phi_scale_q <= s_axi_wdata[15:8];
        end
      end
    end

    // Z window
    karst_clock_gate u_z_window_gate (
      .clk(axi_clk),
      .enable((write_fire && write_z_window[layer]) || !axi_rst_n),
      .scan_en(scan_en),
      .gclk(z_window_clk)
    );

    always_ff @(posedge z_window_clk) begin
      if (!axi_rst_n) begin
        z_window_q <= 8'd64;
      end else if (s_axi_wstrb[0]) begin
        z_window_q <= s_axi_wdata[7:0];
      end
    end

    // Refit coefficients
    karst_clock_gate u_refit_gate (
      .clk(axi_clk),
      .enable((write_fire && write_refit[layer]) || !axi_rst_n),
      .scan_en(scan_en),
      .gclk(refit_clk)
    );

    always_ff @(posedge refit_clk) begin
      if (!axi_rst_n) begin
        refit_a_q <= 8'd16;
        refit_b_q <= 8'hf8;
      end else begin
        if (s_axi_wstrb[0]) begin
          refit_a_q <= s_axi_wdata[7:0];
        end
        if (s_axi_wstrb[1]) begin
          refit_b_q <= s_axi_wdata[15:8];
        end
      end
    end

    assign radius[layer*12 +: 12] = radius_q;
    assign phi_base[layer*8 +: 8] = phi_base_q;
    assign phi_scale[layer*8 +: 8] = phi_scale_q;
    assign z_window[layer*8 +: 8] = z_window_q;
    assign refit_a[layer*8 +: 8] = refit_a_q;
    assign refit_b[layer*8 +: 8] = refit_b_q;
  end

  // Counter clear strobe and the axi_clk phase, both read in the clk domain
  logic clear_strobe_q;
  logic axi_phase_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      clear_strobe_q <= 1'b0;
      axi_phase_q <= 1'b0;
    end else begin
      clear_strobe_q <= write_fire && write_clear && s_axi_wstrb[0] && s_axi_wdata[0];
      axi_phase_q <= !axi_phase_q;
    end
  end

  // Act on the strobe in the first clk cycle of its axi_clk cycle only
  logic phase_seen_q;
  logic clear_counters;

  always_ff @(posedge clk) begin
    phase_seen_q <= axi_phase_q;
  end

  assign clear_counters = clear_strobe_q && (axi_phase_q != phase_seen_q);

  // Status counters
  logic [31:0] track_count_q;
  logic [31:0] hit_count_q;
  logic [31:0] hit_drops_q;
  logic [31:0] track_drops_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      track_count_q <= 32'd0;
      hit_count_q <= 32'd0;
      hit_drops_q <= 32'd0;
      track_drops_q <= 32'd0;
    end else begin
      track_count_q <= track_count_q + 32'(inc_track);
      hit_count_q <= hit_count_q + 32'(inc_hit);
      hit_drops_q <= hit_drops_q + 32'(inc_hit_drop);
      track_drops_q <= track_drops_q + 32'(inc_track_drop);
    end
  end

  // Read data
  logic [7:0]  read_group;
  logic [1:0]  read_word;
  logic [31:0] read_data;
  logic        read_legal;

  assign read_group = s_axi_araddr[11:4];
  assign read_word = s_axi_araddr[3:2];

  always_comb begin
    read_data = 32'd0;
    read_legal = 1'b1;
    case (read_group)
      GROUP_CONTROL: begin
        case (read_word)
          WORD_ID:            read_data = ID_VALUE;
          WORD_COUNTER_CLEAR: read_data = 32'd0;
          WORD_STATUS:        read_data = {31'd0, engine_idle};
          WORD_SCRATCH:       read_data = scratch_q;
        endcase
      end
      GROUP_RADIUS:     read_data = {20'd0, radius[read_word*12 +: 12]};
      GROUP_PHI_WINDOW: read_data = {16'd0, phi_scale[read_word*8 +: 8], phi_base[read_word*8 +: 8]};
      GROUP_Z_WINDOW:   read_data = {24'd0, z_window[read_word*8 +: 8]};
      GROUP_REFIT:      read_data = {16'd0, refit_b[read_word*8 +: 8], refit_a[read_word*8 +: 8]};
      GROUP_MIN_MATCH: begin
        read_legal = (read_word == 2'd0);
        read_data = read_legal ? {29'd0, min_match} : 32'd0;
      end
      GROUP_COUNTERS: begin
        case (read_word)
          2'd0: read_data = track_count_q;
          2'd1: read_data = hit_count_q;
          2'd2: read_data = hit_drops_q;
          2'd3: read_data = track_drops_q;
        endcase
      end
      default: read_legal = 1'b0;
    endcase
  end

  // Read handshake, held off while the core is in reset. arready sees the core reset at the next
  // axi_clk edge, so a read that is already waiting at that edge is still taken.
  logic read_fire;
  logic read_done;

  assign read_fire = s_axi_arready && s_axi_arvalid;
  assign read_done = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_arready <= rst_n && !read_fire && (!s_axi_rvalid || read_done);
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_data;
        s_axi_rresp <= read_legal ? RESP_OKAY : RESP_SLVERR;
      end else if (read_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
