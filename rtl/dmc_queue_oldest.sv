// Oldest request select
module dmc_queue_oldest #(
  parameter int DEPTH = 32
) (
  input  logic [DEPTH-1:0]            request,
  input  logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [DEPTH-1:0]            grant
);

  // Grant the entry that is older than every other requester
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [DEPTH-1:0] ahead;

    always_comb begin
      ahead    = ~request | older[i];
      ahead[i] = 1'b1;
    end

    assign grant[i] = request[i] && (&ahead);
  end

endmodule
