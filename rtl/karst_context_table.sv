// Track context table

module karst_context_table #(
    parameter int CONTEXT_ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        accept_valid,
    input  logic [63:0] accept_track,
    input  logic [6:0]  accept_event,
    input  logic        accept_last,
    input  logic        accept_marker,
    output logic        accept_ready,

    input  logic        projection_valid,
    input  logic [55:0] projection_phi,
    input  logic [47:0] projection_zc,
    input  logic [27:0] projection_w,
    input  logic [23:0] projection_lo1,
    input  logic [23:0] projection_hi1,

    input  logic        head_pop,
    output logic        head_valid,
    output logic [63:0] head_track,
    output logic [6:0]  head_event,
    output logic        head_last,
    output logic        head_marker,
    output logic [55:0] head_phi,
    output logic [47:0] head_zc,
    output logic [27:0] head_w,
    output logic [23:0] head_lo1,
    output logic [23:0] head_hi1,

    output logic        empty
);

    localparam int PROJECTOR_LATENCY = 4;
    localparam int TAG_WIDTH = 73;
    localparam int ENTRY_WIDTH = TAG_WIDTH + 180;
    localparam int INDEX_BITS = $clog2(CONTEXT_ENTRIES);
    localparam int COUNT_BITS = $clog2(CONTEXT_ENTRIES + 1);

    // Track fields beside the projector
    logic                         accept_taken;
    logic [PROJECTOR_LATENCY-1:0] delay_valid;
    logic [TAG_WIDTH-1:0]         delay_tag [PROJECTOR_LATENCY];

    assign accept_taken = accept_valid & accept_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[PROJECTOR_LATENCY-2:0], accept_taken};
        end
    end

    always_ff @(posedge clk) begin
        delay_tag[0] <= {accept_marker, accept_last, accept_event, accept_track};
        for (int stage = 1; stage < PROJECTOR_LATENCY; stage++) begin
            delay_tag[stage] <= delay_tag[stage-1];
        end
    end

    // Write and read pointers
    logic                  write_valid;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] stored_count;
    logic [COUNT_BITS-1:0] reserved_count;
    logic                  pop_taken;

    assign write_valid = delay_valid[PROJECTOR_LATENCY-1];
    assign pop_taken = head_pop & head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else if (write_valid) begin
            if (write_index == INDEX_BITS'(CONTEXT_ENTRIES - 1)) begin
                write_index <= '0;
            end else begin
                write_index <= write_index + 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= '0;
        end else if (pop_taken) begin
            if (read_index == INDEX_BITS'(CONTEXT_ENTRIES - 1)) begin
                read_index <= '0;
            end else begin
                read_index <= read_index + 1'b1;
            end
        end
    end

    // Count written entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_count <= '0;
        end else begin
            stored_count <= stored_count + COUNT_BITS'(write_valid) - COUNT_BITS'(pop_taken);
        end
    end

    // Count entries including tracks still in the projector
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_count <= '0;
        end else begin
            reserved_count <= reserved_count + COUNT_BITS'(accept_taken) - COUNT_BITS'(pop_taken);
        end
    end

    assign accept_ready = reserved_count < COUNT_BITS'(CONTEXT_ENTRIES);
    assign head_valid = stored_count != '0;
    assign empty = reserved_count == '0;

    // Entry storage
    logic [ENTRY_WIDTH-1:0] write_data;
    logic [ENTRY_WIDTH-1:0] entry_q [CONTEXT_ENTRIES];

    assign write_data = {projection_hi1, projection_lo1, projection_w, projection_zc, projection_phi, delay_tag[PROJECTOR_LATENCY-1]};

    for (genvar entry = 0; entry < CONTEXT_ENTRIES; entry++) begin : g_entry
        logic entry_write;
        logic entry_clock;

        assign entry_write = write_valid & (write_index == INDEX_BITS'(entry));

        karst_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (entry_write),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        logic [ENTRY_WIDTH-1:0] entry_data;

        always_ff @(posedge entry_clock) begin
            entry_data <= write_data;
        end

        assign entry_q[entry] = entry_data;
    end

    // Head fields
    logic [ENTRY_WIDTH-1:0] head_entry;

    // Select the head by comparing the index with each entry, so that the netlist
    // is defined for every index when the entry count is no power of two.
    always_comb begin
        head_entry = '0;
        for (int entry = 0; entry < CONTEXT_ENTRIES; entry++) begin
            if (read_index == INDEX_BITS'(entry)) begin
                head_entry = entry_q[entry];
            end
        end
    end
    assign head_track = head_entry[63:0];
    assign head_event = head_entry[70:64];
    assign head_last = head_entry[71];
    assign head_marker = head_entry[72];
    assign head_phi = head_entry[128:73];
    assign head_zc = head_entry[176:129];
    assign head_w = head_entry[204:177];
    assign head_lo1 = head_entry[228:205];
    assign head_hi1 = head_entry[252:229];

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
    a_projection_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) projection_valid == write_valid);
    a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) reserved_count <= COUNT_BITS'(CONTEXT_ENTRIES));
    a_stored_within_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) stored_count <= reserved_count);
`endif

endmodule
