// Refined track output buffer

module karst_track_out #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [95:0] in_data,
    input  logic        ref_ready,
    output logic        ref_valid,
    output logic [95:0] ref_data,
    output logic        credit_return
);

    function automatic int bits_for(input int states);
        int bits;
        bits = 1;
        while ((1 << bits) < states) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    localparam int POINTER_BITS = bits_for(DEPTH);
    localparam int COUNT_BITS = bits_for(DEPTH + 1);

    logic [95:0]             fifo_data [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   fifo_count;
    logic                    fifo_empty;
    logic                    fifo_full;
    logic                    fifo_push;
    logic                    fifo_pop;

    logic                    spare_valid;
    logic [95:0]             spare_data;
    logic                    stage_room;
    logic                    stage_load;
    logic [95:0]             load_data;
    logic                    leave;

    // Refill decision from registered state only
    assign fifo_empty = fifo_count == '0;
    assign fifo_full = fifo_count == COUNT_BITS'(DEPTH);
    assign stage_room = !(ref_valid && spare_valid);
    assign stage_load = stage_room && (!fifo_empty || in_valid);
    assign fifo_pop = stage_room && !fifo_empty;
    assign fifo_push = in_valid && !(fifo_empty && stage_room);
    assign load_data = fifo_empty ? in_data : fifo_data[read_pointer];

    // Output handshake
    assign leave = ref_valid && ref_ready;

    // FIFO storage, one gate for each entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_enable;
        logic        entry_clock;
        logic [95:0] entry_data;

        assign entry_enable = fifo_push && (write_pointer == POINTER_BITS'(entry));

        karst_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (entry_enable),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data <= in_data;
        end

        assign fifo_data[entry] = entry_data;

        // Check the gate against the write
        logic [95:0] entry_load_next;

        assign entry_load_next = (fifo_push && (write_pointer == POINTER_BITS'(entry))) ? in_data : entry_data;

        a_entry_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (entry_load_next != entry_data) |-> entry_enable);
    end

    // FIFO pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (fifo_push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (fifo_pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            if (fifo_push && !fifo_pop) begin
                fifo_count <= fifo_count + 1'b1;
            end else if (fifo_pop && !fifo_push) begin
                fifo_count <= fifo_count - 1'b1;
            end
        end
    end

    // Output stage valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid <= 1'b0;
            spare_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            ref_valid <= ref_ready ? ((ref_valid && spare_valid) || stage_load) : (ref_valid || stage_load);
            spare_valid <= ref_ready ? 1'b0 : (ref_valid && (spare_valid || stage_load));
            credit_return <= leave;
        end
    end

    // Head register on the port
    // Both enables are prepared from registered state, so ref_ready passes one mux on its way
    // to the gate and reaches no data pin. A loaded head takes the waiting spare, or else
    // the refill.
    logic head_enable_if_ready;
    logic head_enable_if_stall;
    logic head_enable;
    logic head_clock;

    assign head_enable_if_ready = (ref_valid && spare_valid) || stage_load;
    assign head_enable_if_stall = !ref_valid && stage_load;
    assign head_enable = ref_ready ? head_enable_if_ready : head_enable_if_stall;

    karst_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_enable),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    always_ff @(posedge head_clock) begin
        ref_data <= (ref_valid && spare_valid) ? spare_data : load_data;
    end

    // Spare register behind the head
    logic spare_enable;
    logic spare_clock;

    assign spare_enable = ref_valid && stage_load;

    karst_clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (spare_enable),
        .scan_en (scan_en),
        .gclk    (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
        spare_data <= load_data;
    end

    // Check the gates against the loads
    // Each load next value is the register's load written with a hold and no gate. Its gate
    // must be open in every cycle in which that value differs from the register.
    logic [95:0] fill_data;
    logic [95:0] head_load_next;
    logic [95:0] spare_load_next;

    assign fill_data = stage_load ? load_data : ref_data;
    assign head_load_next = ref_ready ? ((ref_valid && spare_valid) ? spare_data : fill_data) : (ref_valid ? ref_data : fill_data);
    assign spare_load_next = (ref_valid && stage_load) ? load_data : spare_data;

    a_head_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (head_load_next != ref_data) |-> head_enable);
    a_spare_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (spare_load_next != spare_data) |-> spare_enable);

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

    // Overflow checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(fifo_push && fifo_full && !fifo_pop));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(spare_valid && !ref_valid));
`endif

endmodule
