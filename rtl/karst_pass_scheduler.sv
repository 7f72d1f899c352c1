// Pass scheduler

module karst_pass_scheduler #(
    parameter int IN_FLIGHT = 4,
    parameter int ROI_CAPACITY = 10,
    parameter int REF_CAPACITY = 6
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Context table head
    input  logic                    context_valid,
    input  logic [63:0]             context_track,
    input  logic [6:0]              context_event,
    input  logic                    context_last,
    input  logic                    context_marker,
    input  logic [55:0]             context_phi,
    input  logic [47:0]             context_zc,
    input  logic [27:0]             context_w,
    input  logic [23:0]             context_lo1,
    input  logic [23:0]             context_hi1,
    output logic                    context_pop,
    input  logic                    context_empty,
    input  logic                    track_accept,
    input  logic                    track_input_busy,

    // Hit writer
    input  logic                    handover_valid,
    input  logic                    handover_half,
    input  logic [6:0]              handover_tag,
    input  logic [6:0]              order_reference,
    input  logic                    order_reference_valid,
    input  logic                    writer_idle,
    output logic                    release_valid,
    output logic                    release_half,
    output logic [IN_FLIGHT-1:0]    hold_valid,
    output logic [IN_FLIGHT-1:0]    hold_half,
    output logic [IN_FLIGHT*24-1:0] hold_lo,
    output logic [IN_FLIGHT*24-1:0] hold_hi,
    output logic [IN_FLIGHT*4-1:0]  hold_hi_valid,
    output logic                    occ_half,
    output logic [23:0]             occ_lo,
    output logic [23:0]             occ_hi,
    input  logic [11:0]             occ_lo_count,
    input  logic [11:0]             occ_hi_count,

    // Bank read ports, macro m = layer * 2 + bank
    output logic [7:0]              rd_en,
    output logic [63:0]             rd_addr,
    output logic [$clog2(IN_FLIGHT)-1:0] read_slot,

    // Matcher lanes
    output logic                    beat_valid,
    output logic                    beat_first,
    output logic                    beat_last,
    output logic [55:0]             lane_centre,
    output logic [27:0]             lane_half_width,
    output logic [47:0]             lane_zc,
    output logic [31:0]             lane_wz,
    output logic [7:0]              lane_hit_valid,
    output logic [7:0]              lane_hit_pos,
    output logic [15:0]             lane_hit_slot,
    input  logic [3:0]              result_valid,
    input  logic [3:0]              result_matched,
    input  logic [31:0]             result_residual,

    // Refit
    output logic                    refit_in_valid,
    output logic [3:0]              refit_m1,
    output logic [31:0]             refit_r1,
    output logic [15:0]             refit_phi0,
    output logic [13:0]             refit_curv,
    input  logic                    refit_out_valid,
    input  logic [15:0]             refit_phi0_new,
    input  logic [13:0]             refit_curv_new,

    // Window update
    output logic                    update_in_valid,
    output logic [15:0]             update_phi0,
    output logic [13:0]             update_curv,
    output logic [27:0]             update_w,
    output logic [23:0]             update_lo1,
    output logic [23:0]             update_hi1,
    input  logic                    update_out_valid,
    input  logic [55:0]             update_phi2,
    input  logic [19:0]             update_w2,
    input  logic [3:0]              update_read_lo,
    input  logic [3:0]              update_read_hi,

    input  logic [31:0]             z_window,

    // Output skids
    output logic                    roi_in_valid,
    output logic [47:0]             roi_in_data,
    input  logic                    roi_credit_return,
    output logic                    ref_in_valid,
    output logic [95:0]             ref_in_data,
    input  logic                    ref_credit_return,

    // Status
    output logic                    inc_track_drop,
    output logic                    engine_idle
);

    localparam int SLOT_BITS = $clog2(IN_FLIGHT);
    localparam int ROI_CREDIT_BITS = $clog2(ROI_CAPACITY + 1);
    localparam int REF_CREDIT_BITS = $clog2(REF_CAPACITY + 1);
    localparam int ROI_RECORDS = 4;

    // Event order, modulo 16
    function automatic logic signed [6:0] event_distance(input logic [6:0] event_a, input logic [6:0] event_b);
        return event_a - event_b;
    endfunction

    // Count beats per macro, lo slots before hi slots
    function automatic logic [47:0] burst_plan(
        input logic [23:0] lo_bins,
        input logic [23:0] hi_bins,
        input logic [3:0]  lo_read,
        input logic [3:0]  hi_read,
        input logic [11:0] lo_count,
        input logic [11:0] hi_count
    );
        logic [23:0] lo_beats;
        logic [23:0] hi_beats;
        logic [2:0]  lo_number;
        logic [2:0]  hi_number;
        for (int layer = 0; layer < 4; layer++) begin
            for (int bank = 0; bank < 2; bank++) begin
                lo_number = (lo_read[layer] && lo_bins[layer*6+5] == 1'(bank)) ? lo_count[layer*3 +: 3] : 3'd0;
                hi_number = (hi_read[layer] && hi_bins[layer*6+5] == 1'(bank)) ? hi_count[layer*3 +: 3] : 3'd0;
                lo_beats[(layer*2+bank)*3 +: 3] = lo_number;
                hi_beats[(layer*2+bank)*3 +: 3] = hi_number;
            end
        end
        return {hi_beats, lo_beats};
    endfunction

    // Head register
    logic        head_valid;
    logic [63:0] head_track;
    logic [6:0]  head_event;
    logic        head_last;
    logic        head_marker;
    logic [55:0] head_phi;
    logic [47:0] head_zc;
    logic [27:0] head_w;
    logic [23:0] head_lo1;
    logic [23:0] head_hi1;
    logic        head_done;

    assign context_pop = context_valid & (!head_valid | head_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (context_pop) begin
            head_valid <= 1'b1;
        end else if (head_done) begin
            head_valid <= 1'b0;
        end
    end

    // Gate the head fields on a pop
    logic head_enable;
    logic head_clock;

    assign head_enable = context_pop;

    karst_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_enable),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_track <= context_track;
        head_event <= context_event;
        head_last <= context_last;
        head_marker <= context_marker;
        head_phi <= context_phi;
        head_zc <= context_zc;
        head_w <= context_w;
        head_lo1 <= context_lo1;
        head_hi1 <= context_hi1;
    end

    // Check the gate against the former load
    logic [252:0] head_fields;
    logic [252:0] head_former_next;

    assign head_fields = {head_track, head_event, head_last, head_marker, head_phi, head_zc, head_w, head_lo1, head_hi1};
    assign head_former_next = context_pop ? {context_track, context_event, context_last, context_marker, context_phi, context_zc, context_w, context_lo1, context_hi1} : head_fields;

    a_head_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (head_former_next !== head_fields) |-> head_enable);

    // Event halves
    logic [1:0] half_owned;
    logic [1:0] half_closed;
    logic [6:0] half_tag [2];

    // Head rule
    logic [1:0] head_match;
    logic [1:0] head_newer;
    logic [1:0] head_older_half;
    logic       head_older_reference;
    logic       reference_valid;
    logic       head_issue;
    logic       head_skip;
    logic       head_drop;
    logic       slot_available;
    logic       occupancy_half;
    logic       consumed_half;
    logic [1:0] close_request;

    for (genvar half = 0; half < 2; half++) begin : g_head_compare
        assign head_match[half] = head_valid & half_owned[half] & !half_closed[half] & (half_tag[half] == head_event);
        assign head_newer[half] = head_valid & half_owned[half] & !half_closed[half] & (event_distance(head_event, half_tag[half]) > 7'sd0);
        assign head_older_half[half] = !half_owned[half] | (event_distance(head_event, half_tag[half]) < 7'sd0);
    end

    assign head_older_reference = !order_reference_valid | (event_distance(head_event, order_reference) < 7'sd0);
    assign reference_valid = (|half_owned) | order_reference_valid;
    assign head_issue = !head_marker & head_match[occupancy_half] & slot_available;
    assign head_skip = head_marker & (|head_match);
    assign head_drop = head_valid & ~(|head_match) & reference_valid & (&head_older_half) & head_older_reference;
    assign head_done = head_issue | head_skip | head_drop;
    assign consumed_half = head_issue ? occupancy_half : head_match[1];

    for (genvar half = 0; half < 2; half++) begin : g_close
        assign close_request[half] = head_newer[half] | ((head_issue | head_skip) & head_last & (consumed_half == 1'(half)));
    end

    // Look up the occupancy of the half that the next head will use.
    // The lookup is registered, so it also takes a handover of half 1 from the
    // writer's handover register. A head whose half is handed over in this cycle
    // then issues in the next one on either half.
    logic half_one_open;
    logic context_in_half_one;
    logic head_in_half_one;
    logic handover_one;
    logic context_handed_one;
    logic head_handed_one;

    assign half_one_open = half_owned[1] & !half_closed[1];
    assign context_in_half_one = half_one_open & (half_tag[1] == context_event);
    assign head_in_half_one = half_one_open & (half_tag[1] == head_event);
    assign handover_one = handover_valid & handover_half;
    assign context_handed_one = handover_one & (handover_tag == context_event);
    assign head_handed_one = handover_one & (handover_tag == head_event);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy_half <= 1'b0;
        end else begin
            occupancy_half <= context_pop ? (context_in_half_one | context_handed_one) : (head_in_half_one | head_handed_one);
        end
    end

    assign occ_half = occupancy_half;
    assign occ_lo = head_lo1;
    assign occ_hi = head_hi1;

    // Count dropped tracks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_track_drop <= 1'b0;
        end else begin
            inc_track_drop <= head_drop & !head_marker;
        end
    end

    // In-flight slot pointers
    logic [SLOT_BITS:0]   allocate_pointer;
    logic [SLOT_BITS:0]   pass_one_pointer;
    logic [SLOT_BITS:0]   pass_two_pointer;
    logic [SLOT_BITS:0]   retire_pointer;
    logic [SLOT_BITS-1:0] allocate_slot;
    logic [SLOT_BITS-1:0] pass_one_slot;
    logic [SLOT_BITS-1:0] pass_two_slot;
    logic [SLOT_BITS-1:0] retire_slot;

    assign allocate_slot = allocate_pointer[SLOT_BITS-1:0];
    assign pass_one_slot = pass_one_pointer[SLOT_BITS-1:0];
    assign pass_two_slot = pass_two_pointer[SLOT_BITS-1:0];
    assign retire_slot = retire_pointer[SLOT_BITS-1:0];
    assign slot_available = (allocate_pointer[SLOT_BITS] == retire_pointer[SLOT_BITS]) | (allocate_slot != retire_slot);

    // In-flight slot contents
    logic [3:0]  slot_event       [IN_FLIGHT];
    logic [7:0]  slot_quality     [IN_FLIGHT];
    logic [13:0] slot_cot         [IN_FLIGHT];
    logic [11:0] slot_z0          [IN_FLIGHT];
    logic [15:0] slot_phi0        [IN_FLIGHT];
    logic [13:0] slot_curv        [IN_FLIGHT];
    logic [55:0] slot_centre      [IN_FLIGHT];
    logic [47:0] slot_zc          [IN_FLIGHT];
    logic [27:0] slot_width       [IN_FLIGHT];
    logic [23:0] slot_lo1         [IN_FLIGHT];
    logic [23:0] slot_hi1         [IN_FLIGHT];
    logic [3:0]  slot_hi_valid    [IN_FLIGHT];
    logic        slot_half        [IN_FLIGHT];
    logic [11:0] slot_lo_count    [IN_FLIGHT];
    logic [11:0] slot_hi_count    [IN_FLIGHT];
    logic [23:0] slot_lo_beats    [IN_FLIGHT];
    logic [23:0] slot_hi_beats    [IN_FLIGHT];
    logic [31:0] slot_total_beats [IN_FLIGHT];
    logic [3:0]  slot_m1          [IN_FLIGHT];

    logic [IN_FLIGHT-1:0] slot_pass_one_wait;
    logic [IN_FLIGHT-1:0] slot_hold;
    logic [IN_FLIGHT-1:0] slot_pass_two_ready;

    // Pass-one plan of the head
    logic [3:0]  head_hi_valid;
    logic [47:0] head_plan;

    for (genvar layer = 0; layer < 4; layer++) begin : g_head_hi
        assign head_hi_valid[layer] = head_hi1[layer*6 +: 6] != head_lo1[layer*6 +: 6];
    end

    assign head_plan = burst_plan(head_lo1, head_hi1, 4'hF, head_hi_valid, occ_lo_count, occ_hi_count);

    // Result, refit and window-update tags
    logic                 result_tag_valid;
    logic                 result_tag_pass_two;
    logic [SLOT_BITS-1:0] result_tag_slot;
    logic                 pass_one_result;
    logic                 pass_two_result;
    logic [3:0]           refit_tag_valid;
    logic [SLOT_BITS-1:0] refit_tag_slot [4];
    logic [1:0]           update_tag_valid;
    logic [SLOT_BITS-1:0] update_tag_slot [2];
    logic [SLOT_BITS-1:0] refit_slot;
    logic [SLOT_BITS-1:0] update_slot;
    logic                 refit_store;
    logic                 update_store;
    logic [47:0]          update_plan;

    assign pass_one_result = result_tag_valid & !result_tag_pass_two;
    assign pass_two_result = result_tag_valid & result_tag_pass_two;
    assign refit_store = refit_tag_valid[3];
    assign refit_slot = refit_tag_slot[3];
    assign update_store = update_tag_valid[1];
    assign update_slot = update_tag_slot[1];
    assign update_plan = burst_plan(slot_lo1[update_slot], slot_hi1[update_slot], update_read_lo, update_read_hi & slot_hi_valid[update_slot], slot_lo_count[update_slot], slot_hi_count[update_slot]);

    // Widen the pass-two half widths
    logic [27:0] update_width;

    for (genvar layer = 0; layer < 4; layer++) begin : g_update_width
        assign update_width[layer*7 +: 7] = {2'b00, update_w2[layer*5 +: 5]};
    end

    // Store slot fields
    // Each slot has one gate for the fields set at allocation alone, one for the
    // track that the refit replaces and one for the window that the update
    // replaces, so that no field needs a multiplexer to hold its value.
    logic [IN_FLIGHT-1:0] slot_allocate;
    logic [IN_FLIGHT-1:0] slot_refit;
    logic [IN_FLIGHT-1:0] slot_update;
    logic [162:0]         allocation_data;
    logic [29:0]          head_track_data;
    logic [29:0]          refit_track_data;
    logic [131:0]         head_window_data;
    logic [131:0]         update_window_data;

    assign allocation_data = {head_event[3:0], head_track[41:30], head_track[55:42], head_track[63:56], head_zc, head_lo1, head_hi1, head_hi_valid, occupancy_half, occ_lo_count, occ_hi_count};
    assign head_track_data = {head_track[15:0], head_track[29:16]};
    assign refit_track_data = {refit_phi0_new, refit_curv_new};
    assign head_window_data = {head_phi, head_w, head_plan[23:0], head_plan[47:24]};
    assign update_window_data = {update_phi2, update_width, update_plan[23:0], update_plan[47:24]};

    for (genvar slot = 0; slot < IN_FLIGHT; slot++) begin : g_slot
        assign slot_allocate[slot] = head_issue & (allocate_slot == SLOT_BITS'(slot));
        assign slot_refit[slot] = refit_store & (refit_slot == SLOT_BITS'(slot));
        assign slot_update[slot] = update_store & (update_slot == SLOT_BITS'(slot));

        // Gate the fields set at allocation
        logic         allocation_enable;
        logic         allocation_clock;
        logic [162:0] allocation_fields;

        assign allocation_enable = slot_allocate[slot];

        karst_clock_gate u_allocation_gate (
            .clk     (clk),
            .enable  (allocation_enable),
            .scan_en (scan_en),
            .gclk    (allocation_clock)
        );

        always_ff @(posedge allocation_clock) begin
            allocation_fields <= allocation_data;
        end

        assign {slot_event[slot], slot_z0[slot], slot_cot[slot], slot_quality[slot], slot_zc[slot], slot_lo1[slot], slot_hi1[slot], slot_hi_valid[slot], slot_half[slot], slot_lo_count[slot], slot_hi_count[slot]} = allocation_fields;

        // Gate the track, replaced by the refit result
        logic        track_enable;
        logic        track_clock;
        logic [29:0] track_fields;

        assign track_enable = slot_allocate[slot] | slot_refit[slot];

        karst_clock_gate u_track_gate (
            .clk     (clk),
            .enable  (track_enable),
            .scan_en (scan_en),
            .gclk    (track_clock)
        );

        always_ff @(posedge track_clock) begin
            track_fields <= slot_refit[slot] ? refit_track_data : head_track_data;
        end

        assign {slot_phi0[slot], slot_curv[slot]} = track_fields;

        // Gate the window, replaced by the pass-two window
        logic         window_enable;
        logic         window_clock;
        logic [131:0] window_fields;

        assign window_enable = slot_allocate[slot] | slot_update[slot];

        karst_clock_gate u_window_gate (
            .clk     (clk),
            .enable  (window_enable),
            .scan_en (scan_en),
            .gclk    (window_clock)
        );

        always_ff @(posedge window_clock) begin
            window_fields <= slot_update[slot] ? update_window_data : head_window_data;
        end

        assign {slot_centre[slot], slot_width[slot], slot_lo_beats[slot], slot_hi_beats[slot]} = window_fields;

        // Add up the stored beats of each macro
        // The sum is taken here rather than before the slot write, where it would follow
        // the occupancy read.
        for (genvar macro = 0; macro < 8; macro++) begin : g_total
            assign slot_total_beats[slot][macro*4 +: 4] = {1'b0, slot_lo_beats[slot][macro*3 +: 3]} + {1'b0, slot_hi_beats[slot][macro*3 +: 3]};
        end

        // Check the gates against the former loads
        logic [162:0] allocation_former_next;
        logic [29:0]  track_former_next;
        logic [131:0] window_former_next;

        assign allocation_former_next = (head_issue && allocate_slot == SLOT_BITS'(slot)) ? allocation_data : allocation_fields;
        assign track_former_next = (refit_store && refit_slot == SLOT_BITS'(slot)) ? refit_track_data : (head_issue && allocate_slot == SLOT_BITS'(slot)) ? head_track_data : track_fields;
        assign window_former_next = (update_store && update_slot == SLOT_BITS'(slot)) ? update_window_data : (head_issue && allocate_slot == SLOT_BITS'(slot)) ? head_window_data : window_fields;

        a_allocation_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (allocation_former_next !== allocation_fields) |-> allocation_enable);
        a_track_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (track_former_next !== track_fields) |-> track_enable);
        a_window_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (window_former_next !== window_fields) |-> window_enable);
    end

    // Record pass-one matches
    always_ff @(posedge clk) begin
        if (pass_one_result) begin
            slot_m1[result_tag_slot] <= result_matched;
        end
    end

    // Burst state
    logic                 burst_active;
    logic                 burst_pass_two;
    logic [SLOT_BITS-1:0] burst_slot;
    logic [2:0]           burst_beat;
    logic                 burst_final;
    logic                 burst_half;
    logic [23:0]          burst_lo_beats;
    logic [31:0]          burst_total_beats;
    logic [19:0]          burst_lo_bins;
    logic [19:0]          burst_hi_bins;
    logic [7:0]           beat_done;
    logic [7:0]           beat_read;
    logic [7:0]           beat_lo;
    logic [15:0]          beat_slot;

    assign burst_half = slot_half[burst_slot];
    assign burst_lo_beats = slot_lo_beats[burst_slot];
    assign burst_total_beats = slot_total_beats[burst_slot];

    // Drop the bank bit, which the macro index already carries
    for (genvar layer = 0; layer < 4; layer++) begin : g_burst_bins
        assign burst_lo_bins[layer*5 +: 5] = slot_lo1[burst_slot][layer*6 +: 5];
        assign burst_hi_bins[layer*5 +: 5] = slot_hi1[burst_slot][layer*6 +: 5];
    end

    // Read address for each macro
    for (genvar macro = 0; macro < 8; macro++) begin : g_beat
        localparam int LAYER = macro / 2;
        logic [2:0] lo_number;
        logic [3:0] total_number;
        logic [1:0] hi_slot;
        logic [4:0] read_bin;

        assign lo_number = burst_lo_beats[macro*3 +: 3];
        assign total_number = burst_total_beats[macro*4 +: 4];
        assign beat_lo[macro] = burst_beat < lo_number;
        assign beat_read[macro] = {1'b0, burst_beat} < total_number;
        assign beat_done[macro] = total_number <= ({1'b0, burst_beat} + 4'd1);
        assign hi_slot = burst_beat[1:0] - lo_number[1:0];
        assign beat_slot[macro*2 +: 2] = beat_lo[macro] ? burst_beat[1:0] : hi_slot;
        assign read_bin = beat_lo[macro] ? burst_lo_bins[LAYER*5 +: 5] : burst_hi_bins[LAYER*5 +: 5];
        assign rd_en[macro] = burst_active & beat_read[macro];
        assign rd_addr[macro*8 +: 8] = {burst_half, read_bin, beat_slot[macro*2 +: 2]};
    end

    assign burst_final = &beat_done;
    assign read_slot = burst_slot;

    // Credits and record serializer
    logic [ROI_CREDIT_BITS-1:0] roi_credit;
    logic [REF_CREDIT_BITS-1:0] ref_credit;
    logic                       roi_active;
    logic [1:0]                 roi_layer;
    logic [SLOT_BITS-1:0]       roi_slot;
    logic                       credits_ready;
    logic                       roi_serializer_free;

    assign credits_ready = (roi_credit >= ROI_CREDIT_BITS'(ROI_RECORDS)) & (ref_credit != '0);
    assign roi_serializer_free = !roi_active | (roi_layer == 2'd3);

    // Choose the next burst
    // A waiting pass one on a closed half goes ahead of a ready pass two, because
    // the half returns to the writer only after that read. Other pass ones wait
    // for a ready pass two, which keeps the in-flight entries short. A pass two
    // also waits for the record serializer, because the previous track's four ROI
    // records go out one per cycle from its first beat.
    logic choose_enable;
    logic pass_one_candidate;
    logic pass_one_releases;
    logic pass_two_candidate;
    logic choose_pass_one;
    logic choose_pass_two;

    assign choose_enable = !burst_active | burst_final;
    assign pass_one_candidate = pass_one_pointer != allocate_pointer;
    assign pass_one_releases = pass_one_candidate & half_closed[slot_half[pass_one_slot]];
    assign pass_two_candidate = slot_pass_two_ready[pass_two_slot];
    assign choose_pass_two = choose_enable & !pass_one_releases & pass_two_candidate & credits_ready & roi_serializer_free;
    assign choose_pass_one = choose_enable & !choose_pass_two & pass_one_candidate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            burst_pass_two <= 1'b0;
            burst_slot <= '0;
            burst_beat <= 3'd0;
        end else if (choose_enable) begin
            burst_active <= choose_pass_two | choose_pass_one;
            burst_pass_two <= choose_pass_two;
            burst_slot <= choose_pass_two ? pass_two_slot : pass_one_slot;
            burst_beat <= 3'd0;
        end else begin
            burst_beat <= burst_beat + 3'd1;
        end
    end

    // Advance slot pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_pointer <= '0;
            pass_one_pointer <= '0;
            pass_two_pointer <= '0;
            retire_pointer <= '0;
        end else begin
            if (head_issue) begin
                allocate_pointer <= allocate_pointer + 1'b1;
            end
            if (choose_pass_one) begin
                pass_one_pointer <= pass_one_pointer + 1'b1;
            end
            if (choose_pass_two) begin
                pass_two_pointer <= pass_two_pointer + 1'b1;
            end
            if (pass_two_result) begin
                retire_pointer <= retire_pointer + 1'b1;
            end
        end
    end

    // Track slot progress
    logic burst_ends;

    assign burst_ends = burst_active & burst_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_pass_one_wait <= '0;
            slot_hold <= '0;
            slot_pass_two_ready <= '0;
        end else begin
            for (int slot = 0; slot < IN_FLIGHT; slot++) begin
                if (head_issue && allocate_slot == SLOT_BITS'(slot)) begin
                    slot_pass_one_wait[slot] <= 1'b1;
                    slot_hold[slot] <= 1'b1;
                end else begin
                    if (burst_ends && !burst_pass_two && burst_slot == SLOT_BITS'(slot)) begin
                        slot_pass_one_wait[slot] <= 1'b0;
                    end
                    if (burst_ends && burst_pass_two && burst_slot == SLOT_BITS'(slot)) begin
                        slot_hold[slot] <= 1'b0;
                    end
                end
                if (update_store && update_slot == SLOT_BITS'(slot)) begin
                    slot_pass_two_ready[slot] <= 1'b1;
                end else if (choose_pass_two && pass_two_slot == SLOT_BITS'(slot)) begin
                    slot_pass_two_ready[slot] <= 1'b0;
                end
            end
        end
    end

    // Hold bus
    for (genvar slot = 0; slot < IN_FLIGHT; slot++) begin : g_hold
        assign hold_valid[slot] = slot_hold[slot];
        assign hold_half[slot] = slot_half[slot];
        assign hold_lo[slot*24 +: 24] = slot_lo1[slot];
        assign hold_hi[slot*24 +: 24] = slot_hi1[slot];
        assign hold_hi_valid[slot*4 +: 4] = slot_hi_valid[slot];
    end

    // Release closed halves
    // The slot whose last pass-one beat issues in this cycle no longer counts, so
    // the release register rises at the edge that takes the half's last read.
    logic [1:0] pass_one_pending;
    logic [1:0] release_ready;
    logic [1:0] release_now;
    logic       pass_one_ends;

    assign pass_one_ends = burst_ends & !burst_pass_two;

    always_comb begin
        pass_one_pending = 2'b00;
        for (int slot = 0; slot < IN_FLIGHT; slot++) begin
            if (slot_pass_one_wait[slot] && !(pass_one_ends && burst_slot == SLOT_BITS'(slot))) begin
                pass_one_pending[slot_half[slot]] = 1'b1;
            end
        end
    end

    assign release_ready = half_owned & half_closed & ~pass_one_pending;
    assign release_now = {release_ready[1] & !release_ready[0], release_ready[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_half <= 1'b0;
        end else begin
            release_valid <= |release_now;
            release_half <= release_now[1];
        end
    end

    // Update half ownership
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_owned <= 2'b00;
            half_closed <= 2'b00;
            half_tag[0] <= 7'd0;
            half_tag[1] <= 7'd0;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (handover_valid && handover_half == 1'(half)) begin
                    half_owned[half] <= 1'b1;
                    half_closed[half] <= 1'b0;
                    half_tag[half] <= handover_tag;
                end else if (release_now[half]) begin
                    half_owned[half] <= 1'b0;
                    half_closed[half] <= 1'b0;
                end else if (close_request[half]) begin
                    half_closed[half] <= 1'b1;
                end
            end
        end
    end

    // Delay beats by the bank read latency
    logic [2:0]           stage_valid;
    logic [2:0]           stage_first;
    logic [2:0]           stage_last;
    logic [2:0]           stage_pass_two;
    logic [SLOT_BITS-1:0] stage_slot     [3];
    logic [7:0]           stage_hit_valid[3];
    logic [7:0]           stage_hit_pos  [3];
    logic [15:0]          stage_hit_slot [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'b000;
            stage_first <= 3'b000;
            stage_last <= 3'b000;
            stage_pass_two <= 3'b000;
            for (int stage = 0; stage < 3; stage++) begin
                stage_slot[stage] <= '0;
            end
        end else begin
            stage_valid <= {stage_valid[1:0], burst_active};
            stage_first <= {stage_first[1:0], burst_active & (burst_beat == 3'd0)};
            stage_last <= {stage_last[1:0], burst_active & burst_final};
            stage_pass_two <= {stage_pass_two[1:0], burst_pass_two};
            stage_slot[0] <= burst_slot;
            for (int stage = 1; stage < 3; stage++) begin
                stage_slot[stage] <= stage_slot[stage-1];
            end
        end
    end

    // Move hit tags with their beat
    logic [2:0]  stage_load;
    logic [7:0]  stage_hit_valid_next [3];
    logic [7:0]  stage_hit_pos_next   [3];
    logic [15:0] stage_hit_slot_next  [3];

    assign stage_load = {stage_valid[1:0], burst_active};
    assign stage_hit_valid_next[0] = rd_en;
    assign stage_hit_pos_next[0] = ~beat_lo;
    assign stage_hit_slot_next[0] = beat_slot;

    for (genvar stage = 1; stage < 3; stage++) begin : g_stage_input
        assign stage_hit_valid_next[stage] = stage_hit_valid[stage-1];
        assign stage_hit_pos_next[stage] = stage_hit_pos[stage-1];
        assign stage_hit_slot_next[stage] = stage_hit_slot[stage-1];
    end

    for (genvar stage = 0; stage < 3; stage++) begin : g_stage
        logic        stage_enable;
        logic        stage_clock;
        logic [7:0]  hit_valid;
        logic [7:0]  hit_pos;
        logic [15:0] hit_slot;

        assign stage_enable = stage_load[stage] || !rst_n;

        karst_clock_gate u_stage_gate (
            .clk     (clk),
            .enable  (stage_enable),
            .scan_en (scan_en),
            .gclk    (stage_clock)
        );

        always_ff @(posedge stage_clock or negedge rst_n) begin
            if (!rst_n) begin
                hit_valid <= 8'h00;
            end else begin
                hit_valid <= stage_hit_valid_next[stage];
            end
        end

        always_ff @(posedge stage_clock) begin
            hit_pos <= stage_hit_pos_next[stage];
            hit_slot <= stage_hit_slot_next[stage];
        end

        assign stage_hit_valid[stage] = hit_valid;
        assign stage_hit_pos[stage] = hit_pos;
        assign stage_hit_slot[stage] = hit_slot;
    end

    assign beat_valid = stage_valid[2];
    assign beat_first = stage_first[2];
    assign beat_last = stage_last[2];
    assign lane_hit_valid = stage_hit_valid[2];
    assign lane_hit_pos = stage_hit_pos[2];
    assign lane_hit_slot = stage_hit_slot[2];

    // Register lane windows in step with the read data
    // They load at the first beat alone, because a burst reads one slot and
    // that slot's window does not change until the burst has passed.
    logic lane_enable;
    logic lane_clock;

    assign lane_enable = stage_first[1];

    karst_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (lane_enable),
        .scan_en (scan_en),
        .gclk    (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
        lane_centre <= slot_centre[stage_slot[1]];
        lane_half_width <= slot_width[stage_slot[1]];
        lane_zc <= slot_zc[stage_slot[1]];
    end


    assign lane_wz = z_window;

    // Tag lane results
    logic [1:0]           result_stage_valid;
    logic [1:0]           result_stage_pass_two;
    logic [SLOT_BITS-1:0] result_stage_slot [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_stage_valid <= 2'b00;
            result_stage_pass_two <= 2'b00;
            result_stage_slot[0] <= '0;
            result_stage_slot[1] <= '0;
        end else begin
            result_stage_valid <= {result_stage_valid[0], stage_last[2]};
            result_stage_pass_two <= {result_stage_pass_two[0], stage_pass_two[2]};
            result_stage_slot[0] <= stage_slot[2];
            result_stage_slot[1] <= result_stage_slot[0];
        end
    end

    assign result_tag_valid = result_stage_valid[1];
    assign result_tag_pass_two = result_stage_pass_two[1];
    assign result_tag_slot = result_stage_slot[1];

    // Hand pass-one results to the refit
    assign refit_in_valid = pass_one_result;
    assign refit_m1 = result_matched;
    assign refit_r1 = result_residual;
    assign refit_phi0 = slot_phi0[result_tag_slot];
    assign refit_curv = slot_curv[result_tag_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refit_tag_valid <= 4'b0000;
            update_tag_valid <= 2'b00;
            for (int stage = 0; stage < 4; stage++) begin
                refit_tag_slot[stage] <= '0;
            end
            update_tag_slot[0] <= '0;
            update_tag_slot[1] <= '0;
        end else begin
            refit_tag_valid <= {refit_tag_valid[2:0], pass_one_result};
            refit_tag_slot[0] <= result_tag_slot;
            for (int stage = 1; stage < 4; stage++) begin
                refit_tag_slot[stage] <= refit_tag_slot[stage-1];
            end
            update_tag_valid <= {update_tag_valid[0], refit_store};
            update_tag_slot[0] <= refit_slot;
            update_tag_slot[1] <= update_tag_slot[0];
        end
    end

    // Hand the refit result to the window update
    assign update_in_valid = refit_store;
    assign update_phi0 = refit_phi0_new;
    assign update_curv = refit_curv_new;
    assign update_w = slot_width[refit_slot];
    assign update_lo1 = slot_lo1[refit_slot];
    assign update_hi1 = slot_hi1[refit_slot];

    // Take and return credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_credit <= ROI_CREDIT_BITS'(ROI_CAPACITY);
            ref_credit <= REF_CREDIT_BITS'(REF_CAPACITY);
        end else begin
            roi_credit <= roi_credit - (choose_pass_two ? ROI_CREDIT_BITS'(ROI_RECORDS) : '0) + ROI_CREDIT_BITS'(roi_credit_return);
            ref_credit <= ref_credit - REF_CREDIT_BITS'(choose_pass_two) + REF_CREDIT_BITS'(ref_credit_return);
        end
    end

    // Step through the four ROI records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_active <= 1'b0;
            roi_layer <= 2'd0;
            roi_slot <= '0;
        end else if (choose_pass_two) begin
            roi_active <= 1'b1;
            roi_layer <= 2'd0;
            roi_slot <= pass_two_slot;
        end else if (roi_active) begin
            roi_active <= roi_layer != 2'd3;
            roi_layer <= roi_layer + 2'd1;
        end
    end

    // Assemble ROI records
    logic [55:0] roi_centre;
    logic [27:0] roi_width;
    logic [47:0] roi_zc;

    assign roi_centre = slot_centre[roi_slot];
    assign roi_width = slot_width[roi_slot];
    assign roi_zc = slot_zc[roi_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_in_valid <= 1'b0;
        end else begin
            roi_in_valid <= roi_active;
        end
    end

    // Gate the record while the serializer runs
    logic record_enable;
    logic record_clock;

    assign record_enable = roi_active;

    karst_clock_gate u_record_gate (
        .clk     (clk),
        .enable  (record_enable),
        .scan_en (scan_en),
        .gclk    (record_clock)
    );

    always_ff @(posedge record_clock) begin
        roi_in_data <= {slot_event[roi_slot], roi_layer, roi_centre[roi_layer*14 +: 14], 1'b0, roi_width[roi_layer*7 +: 7], roi_zc[roi_layer*12 +: 12], z_window[roi_layer*8 +: 8]};
    end

    // Assemble refined tracks
    logic [23:0] pass_two_residuals;

    for (genvar layer = 0; layer < 4; layer++) begin : g_residual
        assign pass_two_residuals[layer*6 +: 6] = result_matched[layer] ? result_residual[layer*8 +: 6] : 6'b100000;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_in_valid <= 1'b0;
        end else begin
            ref_in_valid <= pass_two_result;
        end
    end

    // Gate the refined track on a pass-two result
    logic refined_enable;
    logic refined_clock;

    assign refined_enable = pass_two_result;

    karst_clock_gate u_refined_gate (
        .clk     (clk),
        .enable  (refined_enable),
        .scan_en (scan_en),
        .gclk    (refined_clock)
    );

    always_ff @(posedge refined_clock) begin
        ref_in_data <= {slot_event[result_tag_slot], slot_m1[result_tag_slot], slot_quality[result_tag_slot], slot_cot[result_tag_slot], slot_z0[result_tag_slot], slot_curv[result_tag_slot], slot_phi0[result_tag_slot], pass_two_residuals};
    end

    // Engine idle for STATUS
    // A track spends one cycle in the input register before the track
    // input shows it, so the accept of the last cycle counts as busy.
    logic track_accept_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_accept_q <= 1'b0;
        end else begin
            track_accept_q <= track_accept;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_idle <= 1'b0;
        end else begin
            engine_idle <= context_empty & !track_accept & !track_accept_q & !track_input_busy & !head_valid & (allocate_pointer == retire_pointer) & !roi_active & !roi_in_valid & !ref_in_valid & writer_idle & (roi_credit == ROI_CREDIT_BITS'(ROI_CAPACITY)) & (ref_credit == REF_CREDIT_BITS'(REF_CAPACITY));
        end
    end

`ifndef SYNTHESIS
    // Arm the checks at the first reset
    // Checks wait until rst_n has been asserted once. From a random start the synchronized
    // reset can come up released over registers that hold no reset value yet, and in
    // four-state simulation it is unknown for its first two clock edges. The flag is read
    // as sampled, because the edge that applies a reset still samples the state before it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Invariants
    a_lane_window_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (stage_valid[1] && !stage_first[1]) |-> (lane_centre == slot_centre[stage_slot[1]] && lane_half_width == slot_width[stage_slot[1]] && lane_zc == slot_zc[stage_slot[1]]));
    a_one_half_per_event: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(&head_match));
    a_handover_of_writer_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) handover_valid |-> !half_owned[handover_half]);
    a_pass_one_on_handed_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (burst_active && !burst_pass_two && (|rd_en)) |-> half_owned[burst_half]);
    a_released_read_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (burst_active && (|rd_en) && !half_owned[burst_half]) |-> (burst_pass_two && slot_hold[burst_slot]));
    a_roi_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) roi_credit <= ROI_CREDIT_BITS'(ROI_CAPACITY));
    a_ref_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) ref_credit <= REF_CREDIT_BITS'(REF_CAPACITY));
    a_roi_credit_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (roi_credit_return && !choose_pass_two) |-> (roi_credit < ROI_CREDIT_BITS'(ROI_CAPACITY)));
    a_ref_credit_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (ref_credit_return && !choose_pass_two) |-> (ref_credit < REF_CREDIT_BITS'(REF_CAPACITY)));
    a_lane_results_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) result_valid == {4{result_tag_valid}});
    a_refit_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) refit_out_valid == refit_store);
    a_update_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) update_out_valid == update_store);
    a_retire_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) pass_two_result |-> (result_tag_slot == retire_slot));
    a_pass_two_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) choose_pass_two |-> (pass_two_pointer != pass_one_pointer));
`endif

endmodule
