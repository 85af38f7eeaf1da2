// Queue age matrix
module dmc_queue_age #(
  parameter int DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        alloc,
  input  logic [DEPTH-1:0]            alloc_entry,
  output logic [DEPTH-1:0][DEPTH-1:0] older
);

  // Keep one bit a pair, set when the younger entry is written
  // The bits need no reset, because a pair is only read while both entries are valid.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_col
      if (i < j) begin : g_pair
        logic first_q;

        always_ff @(posedge clk) begin
          if (alloc && alloc_entry[j]) begin
            first_q <= 1'b1;
          end else if (alloc && alloc_entry[i]) begin
            first_q <= 1'b0;
          end
        end

        assign older[i][j] = first_q;
        assign older[j][i] = !first_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

endmodule
