// Hit bank SRAM wrapper

module karst_hit_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    input  logic        forward,
    input  logic [31:0] forward_word,
    output logic [31:0] rd_data
);

    logic        write_select_n;
    logic [7:0]  write_address;
    logic [31:0] write_word;
    logic        read_select_n;
    logic [7:0]  read_address;
    logic [31:0] read_word;
    logic        write_enable;
    logic        write_clock;
    logic        capture_enable;
    logic        capture_clock;
    logic [31:0] captured_word;
    logic [2:0]  forward_stage;
    logic [31:0] forward_hit [3];

    // Register the chip selects active low
    // The macro pins then take the flops' outputs directly, and reset deselects both ports.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n <= 1'b1;
            read_select_n <= 1'b1;
        end else begin
            write_select_n <= !wr_en;
            read_select_n <= !(rd_en && !forward);
        end
    end

    // Write request register
    assign write_enable = wr_en;

    karst_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_enable),
        .scan_en (scan_en),
        .gclk    (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_address <= wr_addr;
        write_word <= wr_data;
    end

    // Check the gate against the old next value
    logic [39:0] write_old_next;

    assign write_old_next = wr_en ? {wr_addr, wr_data} : {write_address, write_word};

    a_write_enable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (write_old_next !== {write_address, write_word}) |-> write_enable);

    // Read request register
    always_ff @(posedge clk) begin
        if (rd_en) begin
            read_address <= rd_addr;
        end
    end

    // Port 0 writes only, port 1 reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_word),
        // verilator lint_off PINCONNECTEMPTY
        .dout0  (),
        // verilator lint_on PINCONNECTEMPTY
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_word)
    );

    // Open the capture gate in the cycle in which the macro returns a read
    // The macro takes the request one cycle after the chip select is registered and
    // returns the word before the next edge, so the capture follows the select by one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= !read_select_n;
        end
    end

    karst_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_enable),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    // Capture read data straight from the macro
    always_ff @(posedge capture_clock) begin
        captured_word <= read_word;
    end

    // Carry a forwarded hit beside the macro read
    // A read of a hit that still waits in its write queue is not sent to the macro. The
    // queue gives the hit instead, and it reaches the matcher in the cycle in which the
    // macro would have returned it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_stage <= 3'b000;
        end else begin
            forward_stage <= {forward_stage[1:0], rd_en && forward};
        end
    end

    logic [2:0]  forward_enable;
    logic [31:0] forward_next [3];

    assign forward_enable = {forward_stage[1:0], rd_en && forward};
    assign forward_next[0] = forward_word;
    assign forward_next[1] = forward_hit[0];
    assign forward_next[2] = forward_hit[1];

    for (genvar stage = 0; stage < 3; stage++) begin : g_forward
        logic stage_clock;

        karst_clock_gate u_forward_gate (
            .clk     (clk),
            .enable  (forward_enable[stage]),
            .scan_en (scan_en),
            .gclk    (stage_clock)
        );

        logic [31:0] hit;

        always_ff @(posedge stage_clock) begin
            hit <= forward_next[stage];
        end

        assign forward_hit[stage] = hit;
    end

    assign rd_data = forward_stage[2] ? forward_hit[2] : captured_word;

`ifndef SYNTHESIS
    // The two ports never address one word in the same cycle
    a_port_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(!write_select_n && !read_select_n && (write_address == read_address)));
`endif

endmodule
