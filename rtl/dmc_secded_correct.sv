// SEC-DED correction

module dmc_secded_correct
  import dmc_ecc_pkg::*;
(
  input  logic [23:0] code,
  input  logic [7:0]  syndrome,
  output logic [15:0] data,
  output logic [1:0]  status
);

  logic [15:0] data_hit;
  logic [7:0]  check_hit;
  logic        single;

  // Match data columns
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      data_hit[i] = syndrome == HD_COL[i];
    end
  end

  // Match check columns
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      check_hit[i] = syndrome == 8'(1 << i);
    end
  end

  assign single = |{data_hit, check_hit};
  assign data = code[15:0] ^ data_hit;

  // Grade the beat
  assign status = (syndrome == 8'h00) ? 2'b00 : single ? 2'b01 : 2'b10;

endmodule
