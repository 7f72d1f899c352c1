// Track input stage

module karst_track_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        trk_valid,
    input  logic [63:0] trk_data,
    input  logic [6:0]  trk_number,
    input  logic        trk_last,
    output logic        trk_ready,
    input  logic        out_ready,
    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [6:0]  out_event,
    output logic        out_last,
    output logic        out_marker,
    input  logic        track_stall,
    output logic        trk_accept,
    output logic        inc_track
);

    logic        accept;
    logic        input_valid;
    logic [63:0] input_data;
    logic [6:0]  input_event;
    logic        input_last;
    logic        input_marker;
    logic        input_valid_next;

    logic        spare_valid;
    logic [63:0] spare_data;
    logic [6:0]  spare_event;
    logic        spare_last;
    logic        spare_marker;
    logic        skid_room;
    logic        input_move;
    logic        leave;
    logic        out_valid_next;
    logic        spare_valid_next;

    // Port handshake
    assign accept = trk_valid && trk_ready;
    assign trk_accept = accept;

    // Input register
    assign input_valid_next = accept || (input_valid && !skid_room);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            inc_track <= 1'b0;
        end else begin
            input_valid <= input_valid_next;
            inc_track <= accept && (trk_data[63:56] != 8'd0);
        end
    end

    logic input_enable;
    logic input_clock;

    assign input_enable = accept;

    karst_clock_gate u_input_gate (
        .clk     (clk),
        .enable  (input_enable),
        .scan_en (scan_en),
        .gclk    (input_clock)
    );

    always_ff @(posedge input_clock) begin
        input_data <= trk_data;
        input_event <= trk_number;
        input_last <= trk_last;
        input_marker <= trk_data[63:56] == 8'd0;
    end

    // Skid control
    assign skid_room = !(out_valid && spare_valid);
    assign input_move = input_valid && skid_room;
    assign leave = out_valid && out_ready;
    assign out_valid_next = input_move || (out_valid && (!out_ready || spare_valid));
    assign spare_valid_next = out_valid && !out_ready && (spare_valid || input_move);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    // Head register
    logic head_enable;
    logic head_clock;

    assign head_enable = (leave && spare_valid) || ((leave || !out_valid) && input_move);

    karst_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_enable),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    always_ff @(posedge head_clock) begin
        if (leave && spare_valid) begin
            out_data <= spare_data;
            out_event <= spare_event;
            out_last <= spare_last;
            out_marker <= spare_marker;
        end else begin
            out_data <= input_data;
            out_event <= input_event;
            out_last <= input_last;
            out_marker <= input_marker;
        end
    end

    // Spare register
    logic spare_enable;
    logic spare_clock;

    assign spare_enable = out_valid && input_move;

    karst_clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (spare_enable),
        .scan_en (scan_en),
        .gclk    (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
        spare_data <= input_data;
        spare_event <= input_event;
        spare_last <= input_last;
        spare_marker <= input_marker;
    end

    // Ready for the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_ready <= 1'b0;
        end else begin
            trk_ready <= !(input_valid_next && out_valid_next && spare_valid_next) && !track_stall;
        end
    end

    // Check the gates against the loads
    // Each load next value is the register's load written with a hold and no gate. Its gate
    // must be open in every cycle in which that value differs from the register.
    logic [72:0] input_word;
    logic [72:0] head_word;
    logic [72:0] spare_word;
    logic [72:0] input_load_next;
    logic [72:0] head_load_next;
    logic [72:0] spare_load_next;

    assign input_word = {input_marker, input_last, input_event, input_data};
    assign head_word = {out_marker, out_last, out_event, out_data};
    assign spare_word = {spare_marker, spare_last, spare_event, spare_data};
    assign input_load_next = accept ? {trk_data[63:56] == 8'd0, trk_last, trk_number, trk_data} : input_word;
    assign head_load_next = (leave && spare_valid) ? spare_word : ((leave || !out_valid) && input_move) ? input_word : head_word;
    assign spare_load_next = (out_valid && input_move) ? input_word : spare_word;

    a_input_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (input_load_next != input_word) |-> input_enable);
    a_head_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (head_load_next != head_word) |-> head_enable);
    a_spare_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (spare_load_next != spare_word) |-> spare_enable);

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

    // Skid checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(accept && input_valid && !skid_room));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(spare_valid && !out_valid));
`endif

endmodule
