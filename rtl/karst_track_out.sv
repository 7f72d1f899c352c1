// Refined track output buffer

module karst_track_out #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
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
    logic [95:0]             fill_data;
    logic [95:0]             data_if_ready;
    logic [95:0]             data_if_stall;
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

    // FIFO storage
    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_data[write_pointer] <= in_data;
        end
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

    // Prepare the next head for both values of ref_ready
    // The port's ready input then passes one mux level only.
    assign fill_data = stage_load ? load_data : ref_data;
    assign data_if_ready = (ref_valid && spare_valid) ? spare_data : fill_data;
    assign data_if_stall = ref_valid ? ref_data : fill_data;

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
    always_ff @(posedge clk) begin
        ref_data <= ref_ready ? data_if_ready : data_if_stall;
    end

    // Spare register behind the head
    always_ff @(posedge clk) begin
        if (ref_valid && stage_load) begin
            spare_data <= load_data;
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

    // Overflow checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(fifo_push && fifo_full && !fifo_pop));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(spare_valid && !ref_valid));
`endif

endmodule
