// Hit bank SRAM wrapper

module karst_hit_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic        write_select_n;
    logic [7:0]  write_address;
    logic [31:0] write_word;
    logic        read_select_n;
    logic [7:0]  read_address;
    logic [31:0] read_word;

    // Register the chip selects active low
    // The macro pins then take the flops' outputs directly, and reset deselects both ports.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n <= 1'b1;
            read_select_n <= 1'b1;
        end else begin
            write_select_n <= !wr_en;
            read_select_n <= !rd_en;
        end
    end

    // Write request register
    always_ff @(posedge clk) begin
        if (wr_en) begin
            write_address <= wr_addr;
            write_word <= wr_data;
        end
    end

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

    // Capture read data straight from the macro
    always_ff @(posedge clk) begin
        rd_data <= read_word;
    end

endmodule
