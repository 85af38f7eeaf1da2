// Behavioural SRAM macro for simulation
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  // inputs are registered on the rising edge, as in the macro
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;
  reg [31:0] mem [0:255];
  reg [31:0] noise;

  initial begin
    noise = 32'h6A09_E667;
    csb0_reg = 1'b1;
    web0_reg = 1'b1;
    wmask0_reg = 4'h0;
    addr0_reg = 8'h0;
    din0_reg = 32'h0;
    csb1_reg = 1'b1;
    addr1_reg = 8'h0;
    dout0 = 32'h0;
    dout1 = 32'h0;
  end

  // read data is undefined from just after the rising edge until just after the falling edge;
  // it is driven with changing noise there so that a read taken too early shows up
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    if (!csb0 && web0) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      dout0 <= #(1.0) noise;
    end
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    if (!csb1) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      dout1 <= #(1.0) noise;
    end
  end

  // write on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] = din0_reg[31:24];
    end
  end

  // read 3 ns after the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(3.0) mem[addr0_reg];
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(3.0) (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) ? noise : mem[addr1_reg];
  end

endmodule
