// Return slot table
module dmc_read_slot_table (
  input  logic        clk_gated,
  input  logic        write,
  input  logic [4:0]  write_slot,
  input  logic [21:0] write_block,
  input  logic [7:0]  write_id,
  input  logic [4:0]  block_slot,
  output logic [21:0] block,
  input  logic [4:0]  id_slot,
  output logic [7:0]  id
);

  logic [31:0][21:0] block_q;
  logic [31:0][7:0]  id_q;

  // one entry for each slot
  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    always_ff @(posedge clk_gated) begin
      if (write && write_slot == 5'(slot)) begin
        block_q[slot] <= write_block;
        id_q[slot]    <= write_id;
      end
    end
  end

  assign block = block_q[block_slot];
  assign id    = id_q[id_slot];

endmodule
