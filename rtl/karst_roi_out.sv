// ROI record output buffer

module karst_roi_out #(
    parameter int DEPTH = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [47:0] in_data,
    input  logic        roi_ready,
    output logic        roi_valid,
    output logic [47:0] roi_data,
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

    function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
        return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
    endfunction

    logic [47:0]             fifo_data [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   fifo_count;
    logic                    fifo_full;
    logic                    fifo_push;
    logic                    fifo_pop;

    logic                    head_valid_q;
    logic                    leave_q;
    logic                    record_behind;
    logic [POINTER_BITS-1:0] behind_pointer;
    logic [47:0]             behind_data;
    logic [47:0]             fill_data;

    // Keep the prepared loads as nets
    // Without them synthesis folds roi_ready into the choice of the next record, and
    // roi_ready then passes several gates on its way to each D pin.
    (* keep *) logic         follow_valid;
    (* keep *) logic [47:0]  follow_data;
    (* keep *) logic         stay_valid;
    (* keep *) logic [47:0]  stay_data;

    // Keep every record until the registered transfer frees it
    // A record holds its entry from its push until the cycle after it leaves, the edge
    // at which its credit returns, so the buffer needs one entry for each credit. The
    // output register holds a copy of the oldest record that has not left.
    assign fifo_full = fifo_count == COUNT_BITS'(DEPTH);
    assign fifo_push = in_valid;
    assign fifo_pop = leave_q;

    // FIFO storage, one gate for each entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_enable;
        logic        entry_clock;
        logic [47:0] entry_data;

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
        logic [47:0] entry_load_next;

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
                write_pointer <= step(write_pointer);
            end
            if (fifo_pop) begin
                read_pointer <= step(read_pointer);
            end
            if (fifo_push && !fifo_pop) begin
                fifo_count <= fifo_count + 1'b1;
            end else if (fifo_pop && !fifo_push) begin
                fifo_count <= fifo_count - 1'b1;
            end
        end
    end

    // Choose the record after the head
    // While leave_q is set the oldest entry has already left, so the head is the entry
    // after it, and a record waits behind the head when the buffer holds two more.
    assign record_behind = fifo_count >= (leave_q ? COUNT_BITS'(3) : COUNT_BITS'(2));
    assign behind_pointer = leave_q ? step(step(read_pointer)) : step(read_pointer);

    always_comb begin
        behind_data = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (behind_pointer == POINTER_BITS'(entry)) begin
                behind_data = fifo_data[entry];
            end
        end
    end

    // Prepare the loads for both values of roi_ready
    // Without a record to load, the register keeps its data, so roi_data changes only
    // when a record is loaded, even while roi_valid is low.
    assign fill_data = in_valid ? in_data : roi_data;
    assign follow_valid = record_behind || in_valid;
    assign follow_data = record_behind ? behind_data : fill_data;
    assign stay_valid = head_valid_q || in_valid;
    assign stay_data = head_valid_q ? roi_data : fill_data;

    // Output register on the port
    // roi_ready only selects between the two prepared loads, so it passes one multiplexer
    // on its way to each D pin. The register stays ungated, because a gate enable from
    // roi_ready would miss the 2.38 ns that the port leaves at the fast clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_valid <= 1'b0;
        end else begin
            roi_valid <= roi_ready ? follow_valid : stay_valid;
        end
    end

    always_ff @(posedge clk) begin
        roi_data <= roi_ready ? follow_data : stay_data;
    end

    // Copy the valid for the logic inside
    // roi_valid drives its pin alone, because the output path has the same 2.38 ns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
        end else begin
            head_valid_q <= roi_ready ? follow_valid : stay_valid;
        end
    end

    // Register the transfer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leave_q <= 1'b0;
        end else begin
            leave_q <= head_valid_q && roi_ready;
        end
    end

    assign credit_return = leave_q;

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
    a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(fifo_push && fifo_full && !fifo_pop));
    a_pop_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(fifo_pop && (fifo_count == '0)));

    // Head checks
    logic [POINTER_BITS-1:0] head_pointer;

    assign head_pointer = leave_q ? step(read_pointer) : read_pointer;

    a_head_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) head_valid_q == roi_valid);
    a_head_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) fifo_count >= COUNT_BITS'(leave_q) + COUNT_BITS'(head_valid_q));
    a_head_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !head_valid_q |-> (fifo_count == COUNT_BITS'(leave_q)));
    a_head_data: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) head_valid_q |-> (roi_data == fifo_data[head_pointer]));
`endif

endmodule
