// Hit writer

module karst_hit_writer #(
    parameter int QUEUE_DEPTH = 8,
    parameter int IN_FLIGHT = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    hit_valid,
    input  logic [39:0]             hit_data,
    input  logic [3:0]              hit_event,
    input  logic                    hit_stall,
    output logic                    input_move,
    output logic [3:0]              input_event,
    input  logic [6:0]              input_number,
    input  logic                    hit_last,
    output logic                    hit_ready,
    input  logic                    release_valid,
    input  logic                    release_half,
    input  logic [IN_FLIGHT-1:0]    hold_valid,
    input  logic [IN_FLIGHT-1:0]    hold_half,
    input  logic [IN_FLIGHT*24-1:0] hold_lo,
    input  logic [IN_FLIGHT*24-1:0] hold_hi,
    input  logic [IN_FLIGHT*4-1:0]  hold_hi_valid,
    input  logic                    occ_half,
    input  logic [23:0]             occ_lo,
    input  logic [23:0]             occ_hi,
    output logic [7:0]              wr_en,
    output logic [63:0]             wr_addr,
    output logic [255:0]            wr_data,
    input  logic [7:0]              rd_en,
    input  logic [63:0]             rd_addr,
    input  logic [$clog2(IN_FLIGHT)-1:0] read_slot,
    output logic [7:0]              forward_valid,
    output logic [255:0]            forward_word,
    output logic                    handover_valid,
    output logic                    handover_half,
    output logic [6:0]              handover_tag,
    output logic [6:0]              writer_event,
    output logic                    writer_event_valid,
    output logic [11:0]             occ_lo_count,
    output logic [11:0]             occ_hi_count,
    output logic                    inc_hit,
    output logic                    inc_hit_drop,
    output logic                    idle
);

    localparam int MACROS = 8;
    localparam int BINS = 32;

    typedef enum logic [1:0] {
        HALF_FREE,
        HALF_WRITING,
        HALF_CLOSED,
        HALF_HANDED
    } half_state_t;

    // Input register
    logic        accept;
    logic        input_valid;
    logic [39:0] input_hit;
    logic        input_last;
    logic        input_valid_next;

    // Entry skid, whose head is the entry decision stage
    logic        head_valid;
    logic [39:0] head_hit;
    logic [6:0]  head_event;
    logic        head_last;
    logic        spare_valid;
    logic [39:0] spare_hit;
    logic [6:0]  spare_event;
    logic        spare_last;
    logic        skid_room;
    logic        head_valid_next;
    logic        spare_valid_next;

    // Entry decision
    logic [2:0]  head_macro;
    logic [4:0]  head_bin;
    logic        head_marker;
    logic        different_event;
    logic        start_event;
    logic        chosen_half;
    logic        event_ok;
    logic [1:0]  forward;
    logic [2:0]  half_count [2];
    logic [2:0]  head_count;
    logic        push_same_macro;
    logic        head_queue_write;
    logic [39:0]          head_hit_next;
    logic [IN_FLIGHT-1:0] named_next;
    logic [IN_FLIGHT-1:0] head_named;
    logic [1:0]           head_clear;
    logic [IN_FLIGHT-1:0] head_holds;
    logic        head_bypass;
    logic        head_free_one;
    logic        head_free_two;
    logic        queue_room;
    logic        advance;
    logic        close_current;

    // Entry register, with the slot reserved and the drop decided
    logic                 entry_valid;
    logic                 entry_half;
    logic [2:0]           entry_macro;
    logic [4:0]           entry_bin;
    logic [2:0]           entry_count;
    logic [31:0]          entry_word;
    logic                 entry_file;
    logic [8:0]           entry_index;
    logic [IN_FLIGHT-1:0] entry_holds;
    logic                 entry_bypass;
    logic                 entry_push;

    // Occupancy counters, by half, macro and bin
    logic [2:0] occupancy [2][MACROS][BINS];

    // Write queues
    logic [QUEUE_DEPTH-1:0] queue_valid [MACROS];
    logic [QUEUE_DEPTH-1:0] queue_half [MACROS];
    logic [QUEUE_DEPTH-1:0] queue_eligible [MACROS];
    logic [QUEUE_DEPTH-1:0] queue_select [MACROS];
    logic [MACROS-1:0]      queue_free_one;
    logic [MACROS-1:0]      queue_free_two;
    logic [MACROS-1:0]      queue_busy;
    logic [MACROS-1:0]      queue_waking;

    // Registered hold bus
    logic [IN_FLIGHT-1:0]    hold_valid_q;
    logic [IN_FLIGHT-1:0]    hold_half_q;
    logic [IN_FLIGHT*24-1:0] hold_lo_q;
    logic [IN_FLIGHT*24-1:0] hold_hi_q;
    logic [IN_FLIGHT*4-1:0]  hold_hi_valid_q;
    logic [IN_FLIGHT-1:0]    hold_half_next;
    logic [IN_FLIGHT*24-1:0] hold_lo_next;
    logic [IN_FLIGHT*24-1:0] hold_hi_next;
    logic [IN_FLIGHT*4-1:0]  hold_hi_valid_next;
    logic [IN_FLIGHT-1:0]    hold_on_half_next [2];

    // Half ownership
    half_state_t half_state [2];
    logic [6:0]  half_tag [2];
    logic        current_valid;
    logic        current_half;
    logic [6:0]  current_event;
    logic [6:0]  last_event;
    logic        event_started;
    logic [6:0]  oldest_event;
    logic        first_closed;
    logic [1:0]  half_free;
    logic [1:0]  half_closed;
    logic [1:0]  handover_ready;
    logic [1:0]  closed_after_handover;

    // Port handshake
    assign accept = hit_valid && hit_ready;

    // Input register
    assign input_valid_next = accept || (input_valid && !skid_room);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= input_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            input_hit <= hit_data;
            input_event <= hit_event;
            input_last <= hit_last;
        end
    end

    // Skid control
    assign skid_room = !(head_valid && spare_valid);
    assign input_move = input_valid && skid_room;
    assign head_valid_next = input_move || (head_valid && (!advance || spare_valid));
    assign spare_valid_next = head_valid && !advance && (spare_valid || input_move);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            hit_ready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            hit_ready <= !(input_valid_next && head_valid_next && spare_valid_next) && !hit_stall;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && spare_valid) begin
            head_hit <= spare_hit;
            head_event <= spare_event;
            head_last <= spare_last;
        end else if ((advance || !head_valid) && input_move) begin
            head_hit <= input_hit;
            head_event <= input_number;
            head_last <= input_last;
        end
    end

    // Load the spare only when the head stalls, because otherwise nothing reads it
    logic spare_enable;
    logic spare_clock;

    assign spare_enable = head_valid && input_move && !advance;

    karst_clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (spare_enable),
        .scan_en (scan_en),
        .gclk    (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
        spare_hit <= input_hit;
        spare_event <= input_number;
        spare_last <= input_last;
    end

    // Check the spare against its old load wherever the spare is read later
    logic [47:0] spare_old_next;

    assign spare_old_next = (head_valid && input_move) ? {input_hit, input_number, input_last} : {spare_hit, spare_event, spare_last};

    a_spare_enable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (spare_valid_next && (spare_old_next !== {spare_hit, spare_event, spare_last})) |-> spare_enable);

    // Decode the head hit
    assign head_macro = head_hit[39:37];
    assign head_bin = head_hit[36:32];
    assign head_marker = head_hit[31:26] == 6'd0;

    // Pick the half for the head hit
    assign different_event = current_valid && (head_event != current_event);
    assign start_event = !current_valid || different_event;
    assign chosen_half = start_event ? !half_free[0] : current_half;
    assign event_ok = !start_event || (half_free != 2'b00);

    // Read the counter of each half, forwarding the entry stage's increment
    // The chosen half selects last, because it waits on the event compare.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            forward[h] = entry_valid && (entry_half == 1'(h)) && (entry_macro == head_macro) && (entry_bin == head_bin);
            if (forward[h]) begin
                half_count[h] = entry_count[2] ? 3'd4 : entry_count + 3'd1;
            end else begin
                half_count[h] = occupancy[h][head_macro][head_bin];
            end
        end
    end

    assign head_count = half_count[chosen_half];

    // Check queue space for the head hit, counting this cycle's write and push
    assign push_same_macro = entry_push && (entry_macro == head_macro);
    assign head_queue_write = queue_busy[head_macro];
    assign head_free_one = queue_free_one[head_macro];
    assign head_free_two = queue_free_two[head_macro];

    always_comb begin
        case ({head_queue_write, push_same_macro})
            2'b00: queue_room = head_free_one;
            2'b01: queue_room = head_free_two;
            2'b10: queue_room = 1'b1;
            default: queue_room = head_free_one;
        endcase
    end

    // Register the hold bus
    // Every hold compare of the writer uses these flops, and the end of a hold is seen one cycle late. A new hold must name a half that the matcher owns, which puts it on the bus no later than the cycle of release_valid for that half.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid_q <= '0;
        end else begin
            hold_valid_q <= hold_valid;
        end
    end

    // Load a hold's fields when it starts
    // The fields of a slot are read only while its registered valid is 1, and the
    // scheduler changes them only while the slot holds nothing.
    for (genvar p = 0; p < IN_FLIGHT; p++) begin : g_hold_register
        logic hold_enable;
        logic hold_clock;

        assign hold_enable = hold_valid[p] && !hold_valid_q[p];

        karst_clock_gate u_hold_gate (
            .clk     (clk),
            .enable  (hold_enable),
            .scan_en (scan_en),
            .gclk    (hold_clock)
        );

        logic        half;
        logic [23:0] lo;
        logic [23:0] hi;
        logic [3:0]  hi_valid;

        always_ff @(posedge hold_clock) begin
            half <= hold_half[p];
            lo <= hold_lo[p*24 +: 24];
            hi <= hold_hi[p*24 +: 24];
            hi_valid <= hold_hi_valid[p*4 +: 4];
        end

        assign hold_half_q[p] = half;
        assign hold_half_next[p] = hold_enable ? hold_half[p] : half;
        assign hold_lo_next[p*24 +: 24] = hold_enable ? hold_lo[p*24 +: 24] : lo;
        assign hold_hi_next[p*24 +: 24] = hold_enable ? hold_hi[p*24 +: 24] : hi;
        assign hold_hi_valid_next[p*4 +: 4] = hold_enable ? hold_hi_valid[p*4 +: 4] : hi_valid;
        assign hold_lo_q[p*24 +: 24] = lo;
        assign hold_hi_q[p*24 +: 24] = hi;
        assign hold_hi_valid_q[p*4 +: 4] = hi_valid;
    end

    // Find the holds on each half in the next cycle
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            hold_on_half_next[h] = hold_valid & ~(hold_half_next ^ {IN_FLIGHT{1'(h)}});
        end
    end

    // Find the holds that name the head hit in the next cycle
    // The compare is too deep for the spare's clock gate behind it, so it is made on the
    // hit that the head register takes and on the next hold registers, and registered.
    always_comb begin
        if (advance && spare_valid) begin
            head_hit_next = spare_hit;
        end else if ((advance || !head_valid) && input_move) begin
            head_hit_next = input_hit;
        end else begin
            head_hit_next = head_hit;
        end
    end

    always_comb begin
        int layer;
        logic [5:0] bin;
        layer = int'(head_hit_next[39:38]);
        bin = head_hit_next[37:32];
        for (int p = 0; p < IN_FLIGHT; p++) begin
            named_next[p] = hold_valid[p] && ((hold_lo_next[p*24 + layer*6 +: 6] == bin) || (hold_hi_valid_next[p*4 + layer] && (hold_hi_next[p*24 + layer*6 +: 6] == bin)));
        end
    end

    always_ff @(posedge clk) begin
        head_named <= named_next;
    end

    // Split the head's holds by half
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            head_clear[h] = (head_named & ~(hold_half_q ^ {IN_FLIGHT{1'(h)}})) == '0;
        end
    end

    assign head_holds = head_named & ~(hold_half_q ^ {IN_FLIGHT{chosen_half}});

    // Predict a write past the queue next cycle
    // The head hit goes straight to its macro when its bin is free and the queue has nothing to write then. Holds on a half that the writer owns can only end, which keeps a free bin free and keeps an idle queue with no hold ending idle.
    // The chosen half picks the hold result last, because it waits on the event compare.
    assign head_bypass = head_clear[chosen_half] && !queue_busy[head_macro] && !queue_waking[head_macro];

    // Space is asked of every hit that cannot pass the queue, dropped ones too, to keep the counter read off this path
    assign advance = head_valid && event_ok && (head_marker || head_bypass || queue_room);

    // Close and open events
    assign close_current = head_valid && current_valid && (different_event || (advance && head_last));

    // Entry register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= advance && !head_marker;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && !head_marker) begin
            entry_half <= chosen_half;
            entry_macro <= head_macro;
            entry_bin <= head_bin;
            entry_count <= head_count;
            entry_word <= head_hit[31:0];
            entry_holds <= head_holds;
        end
    end

    assign entry_file = entry_valid && !entry_count[2];
    assign entry_index = {entry_half, entry_macro, entry_bin};

    // Write past the queue when the bin is free and the queue is idle, else queue the hit
    assign entry_bypass = entry_file && (entry_holds == '0) && !queue_busy[entry_macro];
    assign entry_push = entry_file && !entry_bypass;

    // Hit counters
    assign inc_hit = entry_valid;
    assign inc_hit_drop = entry_valid && entry_count[2];

    // Occupancy counters
    // A released half is cleared in one cycle. A generation bit per half would alias after two releases unless every counter were swept in between, and a run of empty events can outpace any sweep.
    for (genvar h = 0; h < 2; h++) begin : g_occupancy_half
        for (genvar m = 0; m < MACROS; m++) begin : g_occupancy
            logic counter_enable;
            logic counter_clock;

            // Open the gate in reset too, so that the clear also acts on a clock edge
            // A synchronized reset that starts low has no falling edge in simulation.
            assign counter_enable = (entry_file && (entry_half == 1'(h)) && (entry_macro == 3'(m))) || (release_valid && (release_half == 1'(h))) || !rst_n;

            karst_clock_gate u_counter_gate (
                .clk     (clk),
                .enable  (counter_enable),
                .scan_en (scan_en),
                .gclk    (counter_clock)
            );

            logic [2:0] count [BINS];

            always_ff @(posedge counter_clock or negedge rst_n) begin
                if (!rst_n) begin
                    for (int b = 0; b < BINS; b++) begin
                        count[b] <= 3'd0;
                    end
                end else if (release_valid && (release_half == 1'(h))) begin
                    for (int b = 0; b < BINS; b++) begin
                        count[b] <= 3'd0;
                    end
                end else begin
                    for (int b = 0; b < BINS; b++) begin
                        if (entry_bin == 5'(b)) begin
                            count[b] <= entry_count + 3'd1;
                        end
                    end
                end
            end

            assign occupancy[h][m] = count;

            // Check the gate against the old next values
            logic [BINS*3-1:0] counter_now;
            logic [BINS*3-1:0] counter_old_next;

            always_comb begin
                for (int b = 0; b < BINS; b++) begin
                    counter_now[b*3 +: 3] = occupancy[h][m][b];
                    if (release_valid && (release_half == 1'(h))) begin
                        counter_old_next[b*3 +: 3] = 3'd0;
                    end else if (entry_file && (entry_index == {1'(h), 3'(m), 5'(b)})) begin
                        counter_old_next[b*3 +: 3] = entry_count + 3'd1;
                    end else begin
                        counter_old_next[b*3 +: 3] = occupancy[h][m][b];
                    end
                end
            end

            a_counter_enable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (counter_old_next !== counter_now) |-> counter_enable);
        end
    end

    // Occupancy read for the scheduler
    always_comb begin
        for (int layer = 0; layer < 4; layer++) begin
            occ_lo_count[layer*3 +: 3] = occupancy[occ_half][{2'(layer), occ_lo[layer*6 + 5]}][occ_lo[layer*6 +: 5]];
            occ_hi_count[layer*3 +: 3] = occupancy[occ_half][{2'(layer), occ_hi[layer*6 + 5]}][occ_hi[layer*6 +: 5]];
        end
    end

    // Write queues, one per macro
    // An entry keeps the hold slots that named its bin when it entered and drops each slot when it ends or moves to the other half. No entry is compared with the hold bins after it enters.
    for (genvar m = 0; m < MACROS; m++) begin : g_queue
        logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH];
        logic [IN_FLIGHT-1:0]   holds [QUEUE_DEPTH];
        logic [4:0]             bin [QUEUE_DEPTH];
        logic [1:0]             slot [QUEUE_DEPTH];
        logic [31:0]            word [QUEUE_DEPTH];
        logic [QUEUE_DEPTH-1:0] free;
        logic [QUEUE_DEPTH-1:0] lowest_free;
        logic [QUEUE_DEPTH-1:0] append;
        logic [QUEUE_DEPTH-1:0] valid_next;
        logic                   push;

        // Decide the push from this macro's own queue, not the shared bypass decode, so that the entry gates open early
        assign push = entry_file && (entry_macro == 3'(m)) && ((entry_holds != '0) || queue_busy[m]);

        // Pick the oldest entry with no hold left
        always_comb begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_eligible[m][i] = queue_valid[m][i] && (holds[i] == '0);
            end
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_select[m][i] = queue_eligible[m][i] && ((queue_eligible[m] & older[i]) == '0);
            end
        end

        // Drive the write port, the queue first
        always_comb begin
            wr_en[m] = queue_busy[m] || (entry_file && (entry_holds == '0) && (entry_macro == 3'(m)));
            wr_addr[m*8 +: 8] = {entry_half, entry_bin, entry_count[1:0]};
            wr_data[m*32 +: 32] = entry_word;
            if (queue_busy[m]) begin
                wr_addr[m*8 +: 8] = 8'd0;
                wr_data[m*32 +: 32] = 32'd0;
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    if (queue_select[m][i]) begin
                        wr_addr[m*8 +: 8] = {queue_half[m][i], bin[i], slot[i]};
                        wr_data[m*32 +: 32] = word[i];
                    end
                end
            end
        end

        // Forward a queued hit to a read of its word
        // The hit has not reached the macro yet, so the read takes it from the entry and
        // the macro read is dropped. A word can wait in several entries, for events that
        // followed each other in one half, and they are written oldest first. Entries that
        // the reading track's own hold keeps back belong to newer events and are skipped,
        // and of the rest the youngest is the reading track's event.
        logic [QUEUE_DEPTH-1:0] match;
        logic [QUEUE_DEPTH-1:0] youngest;

        always_comb begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                match[i] = queue_valid[m][i] && ({queue_half[m][i], bin[i], slot[i]} == rd_addr[m*8 +: 8]) && !holds[i][read_slot];
            end
            forward_word[m*32 +: 32] = 32'd0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                youngest[i] = match[i] && ((match & ~older[i] & ~(QUEUE_DEPTH'(1) << i)) == '0);
                forward_word[m*32 +: 32] = forward_word[m*32 +: 32] | (word[i] & {32{youngest[i]}});
            end
        end

        assign forward_valid[m] = rd_en[m] && (match != '0);

        // Append into the lowest free entry
        // The entry decision leaves one entry free at the start of the cycle in which its hit is pushed, unless it predicted a write past the queue.
        assign free = ~queue_valid[m];
        assign lowest_free = free & (~free + 1'b1);
        assign append = push ? lowest_free : '0;
        assign valid_next = (queue_valid[m] & ~queue_select[m]) | append;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_valid[m] <= '0;
            end else begin
                queue_valid[m] <= valid_next;
            end
        end

        // Drop the hold slots that end or move to the other half
        logic [IN_FLIGHT-1:0]   holds_left [QUEUE_DEPTH];
        logic [QUEUE_DEPTH-1:0] holds_ending;
        logic                   holds_enable;
        logic                   holds_clock;

        always_comb begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                holds_left[i] = holds[i] & hold_valid_q & ~(hold_half_q ^ {IN_FLIGHT{queue_half[m][i]}});
                holds_ending[i] = holds_left[i] != holds[i];
            end
        end

        assign holds_enable = push || (holds_ending != '0) || !rst_n;

        karst_clock_gate u_holds_gate (
            .clk     (clk),
            .enable  (holds_enable),
            .scan_en (scan_en),
            .gclk    (holds_clock)
        );

        always_ff @(posedge holds_clock or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    holds[i] <= '0;
                end
            end else begin
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    if (append[i]) begin
                        holds[i] <= entry_holds;
                    end else begin
                        holds[i] <= holds_left[i];
                    end
                end
            end
        end

        // Look ahead to the queue status that the entry decision reads
        // The status feeds the spare's clock gate through the entry decision, and the gate
        // has too little time for the hold compares and free counts behind it, so each
        // flag is registered from the entries' next values.
        logic [IN_FLIGHT-1:0]   holds_next [QUEUE_DEPTH];
        logic [QUEUE_DEPTH-1:0] free_next;
        logic                   busy_next;
        logic                   waking_next;
        logic                   busy_q;
        logic                   waking_q;
        logic                   free_one_q;
        logic                   free_two_q;

        assign free_next = ~valid_next;

        always_comb begin
            busy_next = 1'b0;
            waking_next = 1'b0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                holds_next[i] = append[i] ? entry_holds : holds_left[i];
                if (valid_next[i] && (holds_next[i] == '0)) begin
                    busy_next = 1'b1;
                end
                if (valid_next[i] && (holds_next[i] != '0) && ((holds_next[i] & hold_on_half_next[append[i] ? entry_half : queue_half[m][i]]) == '0)) begin
                    waking_next = 1'b1;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy_q <= 1'b0;
                waking_q <= 1'b0;
                free_one_q <= 1'b1;
                free_two_q <= 1'b1;
            end else begin
                busy_q <= busy_next;
                waking_q <= waking_next;
                free_one_q <= free_next != '0;
                free_two_q <= (free_next & (free_next - 1'b1)) != '0;
            end
        end

        assign queue_busy[m] = busy_q;
        assign queue_waking[m] = waking_q;
        assign queue_free_one[m] = free_one_q;
        assign queue_free_two[m] = free_two_q;

        // Entry fields, one gate per entry
        for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
            logic field_enable;
            logic field_clock;

            assign field_enable = append[i];

            karst_clock_gate u_field_gate (
                .clk     (clk),
                .enable  (field_enable),
                .scan_en (scan_en),
                .gclk    (field_clock)
            );

            logic        field_half;
            logic [4:0]  field_bin;
            logic [1:0]  field_slot;
            logic [31:0] field_word;

            always_ff @(posedge field_clock) begin
                field_half <= entry_half;
                field_bin <= entry_bin;
                field_slot <= entry_count[1:0];
                field_word <= entry_word;
            end

            assign queue_half[m][i] = field_half;
            assign bin[i] = field_bin;
            assign slot[i] = field_slot;
            assign word[i] = field_word;

            // Check the gate against the old next value
            logic [39:0] field_old_next;

            assign field_old_next = append[i] ? {entry_half, entry_bin, entry_count[1:0], entry_word} : {queue_half[m][i], bin[i], slot[i], word[i]};

            a_field_enable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (field_old_next !== {queue_half[m][i], bin[i], slot[i], word[i]}) |-> field_enable);
        end

        // Mark a new entry younger than every entry that stays
        // Every push changes the order, because it also clears the new entry's column in the other rows.
        logic order_enable;
        logic order_clock;

        assign order_enable = push;

        karst_clock_gate u_order_gate (
            .clk     (clk),
            .enable  (order_enable),
            .scan_en (scan_en),
            .gclk    (order_clock)
        );

        always_ff @(posedge order_clock) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                for (int j = 0; j < QUEUE_DEPTH; j++) begin
                    if (append[i]) begin
                        older[i][j] <= queue_valid[m][j] && !queue_select[m][j] && (i != j);
                    end else if (append[j]) begin
                        older[i][j] <= 1'b0;
                    end
                end
            end
        end

        // Check the order and hold gates against the old next values
        logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] order_now;
        logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] order_old_next;
        logic [QUEUE_DEPTH*IN_FLIGHT-1:0]   holds_now;
        logic [QUEUE_DEPTH*IN_FLIGHT-1:0]   holds_old_next;

        always_comb begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                for (int j = 0; j < QUEUE_DEPTH; j++) begin
                    order_now[i*QUEUE_DEPTH + j] = older[i][j];
                    if (append[i]) begin
                        order_old_next[i*QUEUE_DEPTH + j] = queue_valid[m][j] && !queue_select[m][j] && (i != j);
                    end else if (append[j]) begin
                        order_old_next[i*QUEUE_DEPTH + j] = 1'b0;
                    end else begin
                        order_old_next[i*QUEUE_DEPTH + j] = older[i][j];
                    end
                end
                holds_now[i*IN_FLIGHT +: IN_FLIGHT] = holds[i];
                holds_old_next[i*IN_FLIGHT +: IN_FLIGHT] = append[i] ? entry_holds : holds[i] & hold_valid_q & ~(hold_half_q ^ {IN_FLIGHT{queue_half[m][i]}});
            end
        end

        a_order_enable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (order_old_next !== order_now) |-> order_enable);
        a_holds_enable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (holds_old_next !== holds_now) |-> holds_enable);
    end

    // Half status
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            half_free[h] = half_state[h] == HALF_FREE;
            half_closed[h] = half_state[h] == HALF_CLOSED;
        end
    end

    // Hand over closed halves in event order
    // Hits of the event may still wait in the write queues, behind the hold of an older
    // pass two, and a read of such a hit takes it from its queue.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            handover_ready[h] = half_closed[h] && (first_closed == 1'(h));
        end
        closed_after_handover = half_closed & ~handover_ready;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handover_valid <= 1'b0;
            handover_half <= 1'b0;
            handover_tag <= 7'd0;
        end else begin
            handover_valid <= handover_ready != 2'b00;
            if (handover_ready[1]) begin
                handover_half <= 1'b1;
                handover_tag <= half_tag[1];
            end else if (handover_ready[0]) begin
                handover_half <= 1'b0;
                handover_tag <= half_tag[0];
            end
        end
    end

    // Half state machine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_state[0] <= HALF_FREE;
            half_state[1] <= HALF_FREE;
            half_tag[0] <= 7'd0;
            half_tag[1] <= 7'd0;
        end else begin
            for (int h = 0; h < 2; h++) begin
                if (release_valid && (release_half == 1'(h))) begin
                    half_state[h] <= HALF_FREE;
                end
                if (handover_ready[h]) begin
                    half_state[h] <= HALF_HANDED;
                end
                if (close_current && (current_half == 1'(h))) begin
                    half_state[h] <= HALF_CLOSED;
                end
                if (advance && start_event && (chosen_half == 1'(h))) begin
                    half_state[h] <= head_last ? HALF_CLOSED : HALF_WRITING;
                    half_tag[h] <= head_event;
                end
            end
        end
    end

    // Current event
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_half <= 1'b0;
            current_event <= 7'd0;
            last_event <= 7'd0;
            event_started <= 1'b0;
        end else begin
            if (close_current) begin
                current_valid <= 1'b0;
            end
            if (advance && start_event) begin
                current_valid <= !head_last;
                current_half <= chosen_half;
                current_event <= head_event;
                last_event <= head_event;
                event_started <= 1'b1;
            end
        end
    end

    // Track the older of two closed halves
    // Point at the half that stays closed after this cycle's handover, else at the half that closes now. The pointer must leave a half at its handover, because that half can be released and closed again by a newer event while the other half still waits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_closed <= 1'b0;
        end else begin
            if (closed_after_handover == 2'b00) begin
                first_closed <= close_current ? current_half : chosen_half;
            end else begin
                first_closed <= closed_after_handover[1];
            end
        end
    end

    // Report the oldest event not yet handed over
    // The report is registered so that it moves past a handed-over event one cycle after handover_valid, when the scheduler holds that half. Earlier, a track of that event would look older than every half and be dropped.
    always_comb begin
        if (half_closed[first_closed]) begin
            oldest_event = half_tag[first_closed];
        end else begin
            oldest_event = last_event;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_event <= 7'd0;
            writer_event_valid <= 1'b0;
        end else begin
            writer_event <= oldest_event;
            writer_event_valid <= event_started;
        end
    end

    // Idle status
    always_comb begin
        idle = !input_valid && !head_valid && !spare_valid && !entry_valid && (half_closed == 2'b00);
        for (int m = 0; m < MACROS; m++) begin
            if (queue_valid[m] != '0) begin
                idle = 1'b0;
            end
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

    // Queue checks
    for (genvar m = 0; m < MACROS; m++) begin : g_queue_check
        logic waking_now;

        always_comb begin
            waking_now = 1'b0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (queue_valid[m][i] && (g_queue[m].holds[i] != '0) && ((g_queue[m].holds[i] & hold_valid_q & ~(hold_half_q ^ {IN_FLIGHT{queue_half[m][i]}})) == '0)) begin
                    waking_now = 1'b1;
                end
            end
        end

        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(g_queue[m].push && !queue_free_one[m]));
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (queue_select[m] & (queue_select[m] - 1'b1)) == '0);

        // The registered status matches the entries
        a_queue_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) queue_busy[m] == (queue_eligible[m] != '0));
        a_queue_waking: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) queue_waking[m] == waking_now);
        a_queue_free_one: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) queue_free_one[m] == (~queue_valid[m] != '0));
        a_queue_free_two: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) queue_free_two[m] == ((~queue_valid[m] & (~queue_valid[m] - 1'b1)) != '0));
    end

    // Ownership checks
    for (genvar h = 0; h < 2; h++) begin : g_half_check
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(release_valid && (release_half == 1'(h))) || (half_state[h] == HALF_HANDED));
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(entry_valid && (entry_half == 1'(h))) || (half_state[h] != HALF_HANDED));
    end

    // Writes of one word keep the order of their entries
    for (genvar m = 0; m < MACROS; m++) begin : g_word_check
        logic older_waiting;

        always_comb begin
            logic same_word;
            older_waiting = 1'b0;
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                same_word = queue_valid[m][j] && ({queue_half[m][j], g_queue[m].bin[j], g_queue[m].slot[j]} == wr_addr[m*8 +: 8]);
                older_waiting = older_waiting || (same_word && !queue_busy[m]);
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    older_waiting = older_waiting || (same_word && queue_select[m][i] && g_queue[m].older[i][j]);
                end
            end
        end

        a_word_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(wr_en[m] && older_waiting));
    end

    // The registered hold compare matches the hold registers
    logic [IN_FLIGHT-1:0] named_now;

    always_comb begin
        int layer;
        logic [5:0] bin;
        layer = int'(head_macro[2:1]);
        bin = {head_macro[0], head_bin};
        for (int p = 0; p < IN_FLIGHT; p++) begin
            named_now[p] = hold_valid_q[p] && ((hold_lo_q[p*24 + layer*6 +: 6] == bin) || (hold_hi_valid_q[p*4 + layer] && (hold_hi_q[p*24 + layer*6 +: 6] == bin)));
        end
    end

    a_head_named: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) head_valid |-> (head_named == named_now));

    // A half is handed over with no hit of its event ahead of the queues
    for (genvar h = 0; h < 2; h++) begin : g_handover_check
        a_handover_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(handover_ready[h] && head_valid && (head_event == half_tag[h])));
    end

    // Closed half order checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (half_closed == 2'b00) || half_closed[first_closed]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (half_closed != 2'b11) || (signed'(4'(half_tag[first_closed] - half_tag[!first_closed])) <= 0));

    // A new hold names a half that the matcher owns, and a hold's fields stay as they are while it is valid
    for (genvar p = 0; p < IN_FLIGHT; p++) begin : g_hold_check
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(hold_valid[p] && (!hold_valid_q[p] || (hold_half[p] != hold_half_q[p]))) || (half_state[hold_half[p]] == HALF_HANDED));
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(hold_valid[p] && hold_valid_q[p]) || ({hold_half[p], hold_lo[p*24 +: 24], hold_hi[p*24 +: 24], hold_hi_valid[p*4 +: 4]} == {hold_half_q[p], hold_lo_q[p*24 +: 24], hold_hi_q[p*24 +: 24], hold_hi_valid_q[p*4 +: 4]}));
    end

    // Take the event of each hold when it starts
    logic [6:0] hold_start_event [IN_FLIGHT];
    logic [6:0] hold_event [IN_FLIGHT];

    for (genvar p = 0; p < IN_FLIGHT; p++) begin : g_hold_event
        always_ff @(posedge clk) begin
            if (hold_valid[p] && !hold_valid_q[p]) begin
                hold_start_event[p] <= half_tag[hold_half[p]];
            end
        end

        assign hold_event[p] = hold_valid_q[p] ? hold_start_event[p] : half_tag[hold_half[p]];
    end

    // Write checks against the hold bus
    // A hit may land in a bin that a track of its own event or of a newer one holds,
    // but never in a bin that an older event's pass two still needs.
    for (genvar m = 0; m < MACROS; m++) begin : g_write_check
        logic [5:0]           written_bin;
        logic [IN_FLIGHT-1:0] named;
        logic [6:0]           entry_event [QUEUE_DEPTH];
        logic [6:0]           written_event;
        logic                 older_hold;

        always_ff @(posedge clk) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (g_queue[m].append[i]) begin
                    entry_event[i] <= half_tag[entry_half];
                end
            end
        end

        always_comb begin
            written_event = half_tag[entry_half];
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (queue_busy[m] && queue_select[m][i]) begin
                    written_event = entry_event[i];
                end
            end
        end

        assign written_bin = {1'(m % 2), wr_addr[m*8 + 2 +: 5]};

        for (genvar p = 0; p < IN_FLIGHT; p++) begin : g_hold
            assign named[p] = hold_valid[p] && (hold_half[p] == wr_addr[m*8 + 7]) && ((hold_lo[p*24 + (m/2)*6 +: 6] == written_bin) || (hold_hi_valid[p*4 + m/2] && (hold_hi[p*24 + (m/2)*6 +: 6] == written_bin)));
        end

        always_comb begin
            older_hold = 1'b0;
            for (int p = 0; p < IN_FLIGHT; p++) begin
                older_hold = older_hold || (named[p] && (signed'(7'(hold_event[p] - written_event)) < 0));
            end
        end

        a_write_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(wr_en[m] && older_hold));
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(wr_en[m] && !queue_busy[m]) || (half_state[wr_addr[m*8 + 7]] != HALF_HANDED));
    end
`endif

endmodule
