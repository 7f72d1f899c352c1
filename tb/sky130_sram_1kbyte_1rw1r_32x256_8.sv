// SRAM macro simulation model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] memory [256];

  // Port 0 input registers
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // Write the enabled bytes at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wmask0_q[byte_index]) begin
          memory[addr0_q][byte_index*8 +: 8] <= din0_q[byte_index*8 +: 8];
        end
      end
    end
  end

  // Read port 0, data 3 ns after the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #3 memory[addr0_q];
    end
  end

  // Port 1 input registers
  logic       csb1_q;
  logic [7:0] addr1_q;

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // Read port 1, data 3 ns after the falling edge
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 memory[addr1_q];
    end
  end

endmodule
