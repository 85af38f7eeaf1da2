// Write-buffer slot free list
module dmc_write_slots (
  input  logic       clk,
  input  logic       clk_gated,
  input  logic       rst_n,
  input  logic       alloc,
  input  logic       release_valid,
  input  logic [4:0] release_slot,
  output logic       wb_room,
  output logic [4:0] wb_next_slot
);

  logic [31:0] free_q;
  logic [31:0] free_next;

  // take and return slots
  always_comb begin
    free_next = free_q;
    if (alloc) free_next[wb_next_slot] = 1'b0;
    if (release_valid) free_next[release_slot] = 1'b1;
  end

  // Reduce in a balanced tree, so the lowest free index takes five levels.
  logic       any_free  [6][32];
  logic [4:0] low_index [6][32];

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      any_free[0][slot]  = free_next[slot];
      low_index[0][slot] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        any_free[level][node]  = 1'b0;
        low_index[level][node] = 5'd0;
        if (node < (32 >> level)) begin
          any_free[level][node] = any_free[level-1][2*node] || any_free[level-1][2*node+1];
          if (any_free[level-1][2*node]) begin
            low_index[level][node] = low_index[level-1][2*node];
          end else begin
            low_index[level][node] = low_index[level-1][2*node+1];
            low_index[level][node][level-1] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= free_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_room      <= 1'b0;
      wb_next_slot <= 5'd0;
    end else begin
      wb_room      <= any_free[5][0];
      wb_next_slot <= low_index[5][0];
    end
  end

endmodule
