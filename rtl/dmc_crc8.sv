// Request CRC-8

module dmc_crc8 (
  input  logic        write,
  input  logic [7:0]  id,
  input  logic [21:0] addr,
  output logic [7:0]  crc
);

  // Each CRC bit is the parity of the message bits under its mask, plus a
  // constant from the initial value and the final XOR. The masks unroll the
  // division by 0x2F, most significant bit first, so that every bit is one
  // balanced XOR tree of at most 25 inputs instead of a 40-step chain.
  localparam logic [39:0] MASK [8] = '{
    40'h7bcbe09fa9,
    40'h8c5c21a0fb,
    40'h6373a3de5f,
    40'hbd2ca72317,
    40'h7a594e462e,
    40'h8f797c13f5,
    40'h1ef2f827ea,
    40'h3de5f04fd4
  };
  localparam logic [7:0] OFFSET = 8'h4d;

  logic [39:0] message;

  assign message = {7'b0, write, id, 2'b00, addr};

  // reduce each bit
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc[bit_index] = OFFSET[bit_index] ^ (^(message & MASK[bit_index]));
    end
  end

endmodule
