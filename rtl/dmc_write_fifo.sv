// Small first-in first-out store
module dmc_write_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             clk,
  input  logic             clk_store,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [DEPTH_LOG2-1:0] write_ptr_q;
  logic [DEPTH_LOG2-1:0] read_ptr_q;
  logic [DEPTH_LOG2:0]   count_q;

  // advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) write_ptr_q <= write_ptr_q + 1'b1;
      if (pop) read_ptr_q <= read_ptr_q + 1'b1;
      count_q <= count_q + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(pop);
    end
  end

  // store the entries
  always_ff @(posedge clk_store) begin
    if (push) entry_q[write_ptr_q] <= push_data;
  end

  assign empty = (count_q == '0);
  assign head  = entry_q[read_ptr_q];

endmodule
