// Request CRC-8

module dmc_crc8 (
  input  logic        write,
  input  logic [7:0]  id,
  input  logic [21:0] addr,
  output logic [7:0]  crc
);

  logic [39:0] message;
  logic [7:0]  state;
  logic        feedback;

  assign message = {7'b0, write, id, 2'b00, addr};

  // Divide by 0x2F, most significant bit first
  always_comb begin
    state = 8'hFF;
    feedback = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      feedback = state[7] ^ message[i];
      state = {state[6:0], 1'b0} ^ ({8{feedback}} & 8'h2F);
    end
    crc = state ^ 8'hFF;
  end

endmodule
