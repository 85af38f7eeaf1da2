// SEC-DED syndrome

module dmc_secded_syndrome #(
  parameter int POS = 0
) (
  input  logic [23:0] code,
  input  logic [26:3] addr,
  input  logic        half,
  output logic [7:0]  syndrome
);

  logic [7:0] expected;

  // Recompute check bits from the data as read
  dmc_secded_enc #(
    .POS(POS)
  ) u_enc (
    .data  (code[15:0]),
    .addr  (addr),
    .half  (half),
    .check (expected)
  );

  assign syndrome = expected ^ code[23:16];

endmodule
