// SEC-DED encoder

module dmc_secded_enc
  import dmc_ecc_pkg::*;
#(
  parameter int POS = 0
) (
  input  logic [15:0] data,
  input  logic [26:3] addr,
  input  logic        half,
  output logic [7:0]  check
);

  logic [26:0] address;
  logic [7:0]  data_part;
  logic [7:0]  addr_part;

  // Append the beat position
  assign address = {addr, half, 2'(POS)};

  // Sum data columns
  always_comb begin
    data_part = '0;
    for (int i = 0; i < 16; i++) begin
      data_part ^= {8{data[i]}} & HD_COL[i];
    end
  end

  // Sum address columns of beat POS or POS + 4
  always_comb begin
    addr_part = '0;
    for (int j = 0; j < 27; j++) begin
      addr_part ^= {8{address[j] & ~half}} & ADDR_COL[POS][j];
      addr_part ^= {8{address[j] & half}} & ADDR_COL[POS + 4][j];
    end
  end

  assign check = data_part ^ addr_part;

endmodule
