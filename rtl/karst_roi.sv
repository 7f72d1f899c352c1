// Karst-ROI engine

module karst_roi #(
    parameter int CONTEXT_ENTRIES = 12
) (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,

    // Pixel tracks
    input  logic        trk_valid,
    output logic        trk_ready,
    input  logic [63:0] trk_data,
    input  logic [3:0]  trk_event,
    input  logic        trk_last,

    // Outer-tracker hits
    input  logic        hit_valid,
    output logic        hit_ready,
    input  logic [39:0] hit_data,
    input  logic [3:0]  hit_event,
    input  logic        hit_last,

    // ROI feedback link
    output logic        roi_valid,
    input  logic        roi_ready,
    output logic [47:0] roi_data,

    // Refined tracks
    output logic        ref_valid,
    input  logic        ref_ready,
    output logic [95:0] ref_data,

    // AXI4-Lite slave
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // Scan
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int IN_FLIGHT = 4;
    localparam int QUEUE_DEPTH = 8;
    localparam int ROI_DEPTH = 10;
    localparam int REF_DEPTH = 4;

    // Tie off scan outputs until layout stitches the chains
    assign scan_out = 8'h00;

    // Resets
    // The core reset clears most registers asynchronously and the status
    // counters that AXI reads synchronously, so it is both kinds of net.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic axi_core_rst_n;

    karst_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_pin_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    karst_reset_sync u_axi_reset_sync (
        .clk       (axi_clk),
        .rst_pin_n (axi_rst_n),
        .test_mode (test_mode),
        .rst_n     (axi_core_rst_n)
    );

    // Configuration and status
    logic [47:0] radius;
    logic [31:0] phi_base;
    logic [31:0] phi_scale;
    logic [31:0] z_window;
    logic [31:0] refit_a;
    logic [31:0] refit_b;
    logic [2:0]  min_match;
    logic        inc_track;
    logic        inc_hit;
    logic        inc_hit_drop;
    logic        inc_track_drop;
    logic        engine_idle;

    karst_axi_regs u_axi_regs (
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_core_rst_n),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .inc_track      (inc_track),
        .inc_hit        (inc_hit),
        .inc_hit_drop   (inc_hit_drop),
        .inc_track_drop (inc_track_drop),
        .engine_idle    (engine_idle),
        .radius         (radius),
        .phi_base       (phi_base),
        .phi_scale      (phi_scale),
        .z_window       (z_window),
        .refit_a        (refit_a),
        .refit_b        (refit_b),
        .min_match      (min_match)
    );

    // Track input
    logic        track_valid;
    logic        track_ready;
    logic [63:0] track_data;
    logic [6:0]  track_event;
    logic        track_last;
    logic        track_marker;
    logic [6:0]  writer_event;
    logic        writer_event_valid;
    logic        trk_accept;
    logic        hit_move;
    logic [3:0]  hit_raw_event;
    logic [6:0]  trk_number;
    logic [6:0]  hit_number;
    logic [6:0]  order_reference;
    logic        order_reference_valid;
    logic        track_stall;
    logic        hit_stall;

    // Event numbers of both streams
    karst_event_order u_event_order (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .axi_rst_n             (axi_core_rst_n),
        .trk_accept            (trk_accept),
        .trk_event             (trk_event),
        .hit_move              (hit_move),
        .hit_event             (hit_raw_event),
        .writer_event          (writer_event),
        .writer_event_valid    (writer_event_valid),
        .trk_number            (trk_number),
        .hit_number            (hit_number),
        .order_reference       (order_reference),
        .order_reference_valid (order_reference_valid),
        .track_stall           (track_stall),
        .hit_stall             (hit_stall)
    );

    karst_track_in u_track_in (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .trk_valid          (trk_valid),
        .trk_data           (trk_data),
        .trk_number         (trk_number),
        .trk_last           (trk_last),
        .trk_ready          (trk_ready),
        .out_ready          (track_ready),
        .out_valid          (track_valid),
        .out_data           (track_data),
        .out_event          (track_event),
        .out_last           (track_last),
        .out_marker         (track_marker),
        .track_stall        (track_stall),
        .trk_accept         (trk_accept),
        .inc_track          (inc_track)
    );

    // Projection to the four layers
    logic        projection_valid;
    logic [55:0] projection_phi;
    logic [47:0] projection_zc;
    logic [27:0] projection_w;
    logic [23:0] projection_lo1;
    logic [23:0] projection_hi1;

    karst_projector u_projector (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (track_valid & track_ready),
        .phi0      (track_data[15:0]),
        .curv      (track_data[29:16]),
        .z0        (track_data[41:30]),
        .cot       (track_data[55:42]),
        .radius    (radius),
        .phi_base  (phi_base),
        .phi_scale (phi_scale),
        .out_valid (projection_valid),
        .phi       (projection_phi),
        .zc        (projection_zc),
        .w         (projection_w),
        .lo1       (projection_lo1),
        .hi1       (projection_hi1)
    );

    // Track contexts
    logic        context_valid;
    logic [63:0] context_track;
    logic [6:0]  context_event;
    logic        context_last;
    logic        context_marker;
    logic [55:0] context_phi;
    logic [47:0] context_zc;
    logic [27:0] context_w;
    logic [23:0] context_lo1;
    logic [23:0] context_hi1;
    logic        context_pop;
    logic        context_empty;

    karst_context_table #(
        .CONTEXT_ENTRIES (CONTEXT_ENTRIES)
    ) u_context_table (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .accept_valid     (track_valid),
        .accept_track     (track_data),
        .accept_event     (track_event),
        .accept_last      (track_last),
        .accept_marker    (track_marker),
        .accept_ready     (track_ready),
        .projection_valid (projection_valid),
        .projection_phi   (projection_phi),
        .projection_zc    (projection_zc),
        .projection_w     (projection_w),
        .projection_lo1   (projection_lo1),
        .projection_hi1   (projection_hi1),
        .head_pop         (context_pop),
        .head_valid       (context_valid),
        .head_track       (context_track),
        .head_event       (context_event),
        .head_last        (context_last),
        .head_marker      (context_marker),
        .head_phi         (context_phi),
        .head_zc          (context_zc),
        .head_w           (context_w),
        .head_lo1         (context_lo1),
        .head_hi1         (context_hi1),
        .empty            (context_empty)
    );

    // Hit writer
    logic                    release_valid;
    logic                    release_half;
    logic [IN_FLIGHT-1:0]    hold_valid;
    logic [IN_FLIGHT-1:0]    hold_half;
    logic [IN_FLIGHT*24-1:0] hold_lo;
    logic [IN_FLIGHT*24-1:0] hold_hi;
    logic [IN_FLIGHT*4-1:0]  hold_hi_valid;
    logic                    occ_half;
    logic [23:0]             occ_lo;
    logic [23:0]             occ_hi;
    logic [11:0]             occ_lo_count;
    logic [11:0]             occ_hi_count;
    logic [7:0]              wr_en;
    logic [63:0]             wr_addr;
    logic [255:0]            wr_data;
    logic                    handover_valid;
    logic                    handover_half;
    logic [6:0]              handover_tag;
    logic                    writer_idle;
    logic [7:0]              rd_en;
    logic [63:0]             rd_addr;
    logic [1:0]              read_slot;
    logic [7:0]              forward;
    logic [255:0]            forward_word;

    karst_hit_writer #(
        .QUEUE_DEPTH (QUEUE_DEPTH),
        .IN_FLIGHT   (IN_FLIGHT)
    ) u_hit_writer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .hit_valid          (hit_valid),
        .hit_data           (hit_data),
        .hit_event          (hit_event),
        .hit_stall          (hit_stall),
        .input_move         (hit_move),
        .input_event        (hit_raw_event),
        .input_number       (hit_number),
        .hit_last           (hit_last),
        .hit_ready          (hit_ready),
        .release_valid      (release_valid),
        .release_half       (release_half),
        .hold_valid         (hold_valid),
        .hold_half          (hold_half),
        .hold_lo            (hold_lo),
        .hold_hi            (hold_hi),
        .hold_hi_valid      (hold_hi_valid),
        .occ_half           (occ_half),
        .occ_lo             (occ_lo),
        .occ_hi             (occ_hi),
        .wr_en              (wr_en),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .rd_en              (rd_en),
        .rd_addr            (rd_addr),
        .read_slot          (read_slot),
        .forward_valid      (forward),
        .forward_word       (forward_word),
        .handover_valid     (handover_valid),
        .handover_half      (handover_half),
        .handover_tag       (handover_tag),
        .writer_event       (writer_event),
        .writer_event_valid (writer_event_valid),
        .occ_lo_count       (occ_lo_count),
        .occ_hi_count       (occ_hi_count),
        .inc_hit            (inc_hit),
        .inc_hit_drop       (inc_hit_drop),
        .idle               (writer_idle)
    );

    // Hit banks, macro m = layer * 2 + bank
    logic [255:0] rd_data;

    karst_hit_bank u_bank_0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[0]),
        .wr_addr      (wr_addr[7:0]),
        .wr_data      (wr_data[31:0]),
        .rd_en        (rd_en[0]),
        .rd_addr      (rd_addr[7:0]),
        .forward      (forward[0]),
        .forward_word (forward_word[31:0]),
        .rd_data      (rd_data[31:0])
    );

    karst_hit_bank u_bank_1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[1]),
        .wr_addr      (wr_addr[15:8]),
        .wr_data      (wr_data[63:32]),
        .rd_en        (rd_en[1]),
        .rd_addr      (rd_addr[15:8]),
        .forward      (forward[1]),
        .forward_word (forward_word[63:32]),
        .rd_data      (rd_data[63:32])
    );

    karst_hit_bank u_bank_2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[2]),
        .wr_addr      (wr_addr[23:16]),
        .wr_data      (wr_data[95:64]),
        .rd_en        (rd_en[2]),
        .rd_addr      (rd_addr[23:16]),
        .forward      (forward[2]),
        .forward_word (forward_word[95:64]),
        .rd_data      (rd_data[95:64])
    );

    karst_hit_bank u_bank_3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[3]),
        .wr_addr      (wr_addr[31:24]),
        .wr_data      (wr_data[127:96]),
        .rd_en        (rd_en[3]),
        .rd_addr      (rd_addr[31:24]),
        .forward      (forward[3]),
        .forward_word (forward_word[127:96]),
        .rd_data      (rd_data[127:96])
    );

    karst_hit_bank u_bank_4 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[4]),
        .wr_addr      (wr_addr[39:32]),
        .wr_data      (wr_data[159:128]),
        .rd_en        (rd_en[4]),
        .rd_addr      (rd_addr[39:32]),
        .forward      (forward[4]),
        .forward_word (forward_word[159:128]),
        .rd_data      (rd_data[159:128])
    );

    karst_hit_bank u_bank_5 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[5]),
        .wr_addr      (wr_addr[47:40]),
        .wr_data      (wr_data[191:160]),
        .rd_en        (rd_en[5]),
        .rd_addr      (rd_addr[47:40]),
        .forward      (forward[5]),
        .forward_word (forward_word[191:160]),
        .rd_data      (rd_data[191:160])
    );

    karst_hit_bank u_bank_6 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[6]),
        .wr_addr      (wr_addr[55:48]),
        .wr_data      (wr_data[223:192]),
        .rd_en        (rd_en[6]),
        .rd_addr      (rd_addr[55:48]),
        .forward      (forward[6]),
        .forward_word (forward_word[223:192]),
        .rd_data      (rd_data[223:192])
    );

    karst_hit_bank u_bank_7 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_en        (wr_en[7]),
        .wr_addr      (wr_addr[63:56]),
        .wr_data      (wr_data[255:224]),
        .rd_en        (rd_en[7]),
        .rd_addr      (rd_addr[63:56]),
        .forward      (forward[7]),
        .forward_word (forward_word[255:224]),
        .rd_data      (rd_data[255:224])
    );

    // Pass scheduler
    logic        beat_valid;
    logic        beat_first;
    logic        beat_last;
    logic [55:0] lane_centre;
    logic [27:0] lane_half_width;
    logic [47:0] lane_zc;
    logic [31:0] lane_wz;
    logic [7:0]  lane_hit_valid;
    logic [7:0]  lane_hit_pos;
    logic [15:0] lane_hit_slot;
    logic [3:0]  result_valid;
    logic [3:0]  result_matched;
    logic [31:0] result_residual;
    logic        refit_in_valid;
    logic [3:0]  refit_m1;
    logic [31:0] refit_r1;
    logic [15:0] refit_phi0;
    logic [13:0] refit_curv;
    logic        refit_out_valid;
    logic [15:0] refit_phi0_new;
    logic [13:0] refit_curv_new;
    logic        update_in_valid;
    logic [15:0] update_phi0;
    logic [13:0] update_curv;
    logic [27:0] update_w;
    logic [23:0] update_lo1;
    logic [23:0] update_hi1;
    logic        update_out_valid;
    logic [55:0] update_phi2;
    logic [19:0] update_w2;
    logic [3:0]  update_read_lo;
    logic [3:0]  update_read_hi;
    logic        roi_in_valid;
    logic [47:0] roi_in_data;
    logic        roi_credit_return;
    logic        ref_in_valid;
    logic [95:0] ref_in_data;
    logic        ref_credit_return;

    karst_pass_scheduler #(
        .IN_FLIGHT    (IN_FLIGHT),
        .ROI_CAPACITY (ROI_DEPTH),
        .REF_CAPACITY (REF_DEPTH + 2)
    ) u_scheduler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .context_valid      (context_valid),
        .context_track      (context_track),
        .context_event      (context_event),
        .context_last       (context_last),
        .context_marker     (context_marker),
        .context_phi        (context_phi),
        .context_zc         (context_zc),
        .context_w          (context_w),
        .context_lo1        (context_lo1),
        .context_hi1        (context_hi1),
        .context_pop        (context_pop),
        .context_empty      (context_empty),
        .track_accept       (trk_valid & trk_ready),
        .track_input_busy   (track_valid),
        .handover_valid     (handover_valid),
        .handover_half      (handover_half),
        .handover_tag       (handover_tag),
        .order_reference    (order_reference),
        .order_reference_valid (order_reference_valid),
        .writer_idle        (writer_idle),
        .release_valid      (release_valid),
        .release_half       (release_half),
        .hold_valid         (hold_valid),
        .hold_half          (hold_half),
        .hold_lo            (hold_lo),
        .hold_hi            (hold_hi),
        .hold_hi_valid      (hold_hi_valid),
        .occ_half           (occ_half),
        .occ_lo             (occ_lo),
        .occ_hi             (occ_hi),
        .occ_lo_count       (occ_lo_count),
        .occ_hi_count       (occ_hi_count),
        .rd_en              (rd_en),
        .rd_addr            (rd_addr),
        .read_slot          (read_slot),
        .beat_valid         (beat_valid),
        .beat_first         (beat_first),
        .beat_last          (beat_last),
        .lane_centre        (lane_centre),
        .lane_half_width    (lane_half_width),
        .lane_zc            (lane_zc),
        .lane_wz            (lane_wz),
        .lane_hit_valid     (lane_hit_valid),
        .lane_hit_pos       (lane_hit_pos),
        .lane_hit_slot      (lane_hit_slot),
        .result_valid       (result_valid),
        .result_matched     (result_matched),
        .result_residual    (result_residual),
        .refit_in_valid     (refit_in_valid),
        .refit_m1           (refit_m1),
        .refit_r1           (refit_r1),
        .refit_phi0         (refit_phi0),
        .refit_curv         (refit_curv),
        .refit_out_valid    (refit_out_valid),
        .refit_phi0_new     (refit_phi0_new),
        .refit_curv_new     (refit_curv_new),
        .update_in_valid    (update_in_valid),
        .update_phi0        (update_phi0),
        .update_curv        (update_curv),
        .update_w           (update_w),
        .update_lo1         (update_lo1),
        .update_hi1         (update_hi1),
        .update_out_valid   (update_out_valid),
        .update_phi2        (update_phi2),
        .update_w2          (update_w2),
        .update_read_lo     (update_read_lo),
        .update_read_hi     (update_read_hi),
        .z_window           (z_window),
        .roi_in_valid       (roi_in_valid),
        .roi_in_data        (roi_in_data),
        .roi_credit_return  (roi_credit_return),
        .ref_in_valid       (ref_in_valid),
        .ref_in_data        (ref_in_data),
        .ref_credit_return  (ref_credit_return),
        .inc_track_drop     (inc_track_drop),
        .engine_idle        (engine_idle)
    );

    // Matcher lanes, one per layer, bank 0 on hit0 and bank 1 on hit1
    karst_window_matcher u_lane_0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_last    (beat_last),
        .centre       (lane_centre[13:0]),
        .half_width   (lane_half_width[6:0]),
        .zc           (lane_zc[11:0]),
        .wz           (lane_wz[7:0]),
        .hit0_valid   (lane_hit_valid[0]),
        .hit0         (rd_data[31:0]),
        .hit0_pos     (lane_hit_pos[0]),
        .hit0_slot    (lane_hit_slot[1:0]),
        .hit1_valid   (lane_hit_valid[1]),
        .hit1         (rd_data[63:32]),
        .hit1_pos     (lane_hit_pos[1]),
        .hit1_slot    (lane_hit_slot[3:2]),
        .result_valid (result_valid[0]),
        .matched      (result_matched[0]),
        .residual     (result_residual[7:0])
    );

    karst_window_matcher u_lane_1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_last    (beat_last),
        .centre       (lane_centre[27:14]),
        .half_width   (lane_half_width[13:7]),
        .zc           (lane_zc[23:12]),
        .wz           (lane_wz[15:8]),
        .hit0_valid   (lane_hit_valid[2]),
        .hit0         (rd_data[95:64]),
        .hit0_pos     (lane_hit_pos[2]),
        .hit0_slot    (lane_hit_slot[5:4]),
        .hit1_valid   (lane_hit_valid[3]),
        .hit1         (rd_data[127:96]),
        .hit1_pos     (lane_hit_pos[3]),
        .hit1_slot    (lane_hit_slot[7:6]),
        .result_valid (result_valid[1]),
        .matched      (result_matched[1]),
        .residual     (result_residual[15:8])
    );

    karst_window_matcher u_lane_2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_last    (beat_last),
        .centre       (lane_centre[41:28]),
        .half_width   (lane_half_width[20:14]),
        .zc           (lane_zc[35:24]),
        .wz           (lane_wz[23:16]),
        .hit0_valid   (lane_hit_valid[4]),
        .hit0         (rd_data[159:128]),
        .hit0_pos     (lane_hit_pos[4]),
        .hit0_slot    (lane_hit_slot[9:8]),
        .hit1_valid   (lane_hit_valid[5]),
        .hit1         (rd_data[191:160]),
        .hit1_pos     (lane_hit_pos[5]),
        .hit1_slot    (lane_hit_slot[11:10]),
        .result_valid (result_valid[2]),
        .matched      (result_matched[2]),
        .residual     (result_residual[23:16])
    );

    karst_window_matcher u_lane_3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_last    (beat_last),
        .centre       (lane_centre[55:42]),
        .half_width   (lane_half_width[27:21]),
        .zc           (lane_zc[47:36]),
        .wz           (lane_wz[31:24]),
        .hit0_valid   (lane_hit_valid[6]),
        .hit0         (rd_data[223:192]),
        .hit0_pos     (lane_hit_pos[6]),
        .hit0_slot    (lane_hit_slot[13:12]),
        .hit1_valid   (lane_hit_valid[7]),
        .hit1         (rd_data[255:224]),
        .hit1_pos     (lane_hit_pos[7]),
        .hit1_slot    (lane_hit_slot[15:14]),
        .result_valid (result_valid[3]),
        .matched      (result_matched[3]),
        .residual     (result_residual[31:24])
    );

    // Refit and window update
    karst_refit u_refit (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (refit_in_valid),
        .m1        (refit_m1),
        .r1        (refit_r1),
        .phi0      (refit_phi0),
        .curv      (refit_curv),
        .refit_a   (refit_a),
        .refit_b   (refit_b),
        .min_match (min_match),
        .out_valid (refit_out_valid),
        .phi0_new  (refit_phi0_new),
        .curv_new  (refit_curv_new)
    );

    karst_window_update u_window_update (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (update_in_valid),
        .phi0      (update_phi0),
        .curv      (update_curv),
        .radius    (radius),
        .w         (update_w),
        .lo1       (update_lo1),
        .hi1       (update_hi1),
        .out_valid (update_out_valid),
        .phi2      (update_phi2),
        .w2        (update_w2),
        .read_lo   (update_read_lo),
        .read_hi   (update_read_hi)
    );

    // Output skids
    karst_roi_out #(
        .DEPTH (ROI_DEPTH)
    ) u_roi_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .in_valid      (roi_in_valid),
        .in_data       (roi_in_data),
        .roi_ready     (roi_ready),
        .roi_valid     (roi_valid),
        .roi_data      (roi_data),
        .credit_return (roi_credit_return)
    );

    karst_track_out #(
        .DEPTH (REF_DEPTH)
    ) u_track_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .in_valid      (ref_in_valid),
        .in_data       (ref_in_data),
        .ref_ready     (ref_ready),
        .ref_valid     (ref_valid),
        .ref_data      (ref_data),
        .credit_return (ref_credit_return)
    );

`ifndef SYNTHESIS
    // Arm the checks at the first reset
    // Checks wait until the core reset has been asserted once, as in the units.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check the ROI credits against the records held
    // A record that the scheduler has paid a credit for is still in its serializer, on
    // its record register or in the output buffer. The buffer frees it at the same edge
    // at which the credit returns.
    int roi_records_due;

    assign roi_records_due = u_scheduler.roi_active ? 4 - int'(u_scheduler.roi_layer) : 0;

    a_roi_credits_held: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !$sampled(reset_seen)) int'(u_scheduler.roi_credit) + roi_records_due + int'(roi_in_valid) + int'(u_roi_out.fifo_count) == ROI_DEPTH);

    // Check that W is never newer than a hit that the writer still holds
    // The head rule drops a track older than W, so W must not pass the head hit, the spare
    // hit, the open event or a closed half that has not been handed over.
    function automatic logic reference_newer(input logic [6:0] held_event);
        return signed'(7'(held_event - order_reference)) < 0;
    endfunction

    logic [1:0] closed_passed;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            closed_passed[h] = u_hit_writer.half_closed[h] && reference_newer(u_hit_writer.half_tag[h]);
        end
    end

    a_reference_head: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !$sampled(reset_seen)) !(order_reference_valid && u_hit_writer.head_valid && reference_newer(u_hit_writer.head_event)));
    a_reference_spare: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !$sampled(reset_seen)) !(order_reference_valid && u_hit_writer.spare_valid && reference_newer(u_hit_writer.spare_event)));
    a_reference_open: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !$sampled(reset_seen)) !(order_reference_valid && u_hit_writer.current_valid && reference_newer(u_hit_writer.current_event)));
    a_reference_closed: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !$sampled(reset_seen)) !(order_reference_valid && (closed_passed != 2'b00)));
`endif

endmodule
