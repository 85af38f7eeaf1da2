// Command distance timer
module dmc_sched_wait #(
  parameter int WIDTH   = 4,
  parameter int SOURCES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SOURCES-1:0]            start,
  input  logic [SOURCES-1:0][WIDTH-1:0] bound,
  input  logic                          allow,
  output logic                          ready,
  output logic                          ready_next,
  output logic                          busy
);

  logic [WIDTH-1:0]              remaining_q;
  logic [WIDTH-1:0]              remaining_d;
  logic [WIDTH-1:0]              decremented;
  logic [SOURCES-1:0][WIDTH-1:0] loaded;
  logic [SOURCES-1:0]            loaded_zero;
  logic                          idle;
  logic                          zero_d;
  logic                          ready_d;
  logic                          ready_q;

  // Count down to zero
  assign decremented = remaining_q - WIDTH'(remaining_q != '0);

  // Keep the later of the running and the new bound
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [WIDTH-1:0] gap;

    assign gap            = bound[s] - WIDTH'(bound[s] != '0);
    assign loaded[s]      = (gap > decremented) ? gap : decremented;
    assign loaded_zero[s] = (gap == '0) && (decremented == '0);
  end

  // Select the next count and its zero flag
  // The sources never start in the same cycle, because at most one command issues a cycle.
  assign idle = start == '0;

  always_comb begin
    remaining_d = decremented & {WIDTH{idle}};
    zero_d      = idle && (decremented == '0);
    for (int s = 0; s < SOURCES; s++) begin
      remaining_d = remaining_d | (loaded[s] & {WIDTH{start[s]}});
      zero_d      = zero_d || (start[s] && loaded_zero[s]);
    end
  end

  assign ready_d = allow && zero_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
      ready_q     <= 1'b0;
    end else begin
      remaining_q <= remaining_d;
      ready_q     <= ready_d;
    end
  end

  assign ready      = ready_q;
  assign ready_next = ready_d;
  assign busy       = remaining_q != '0;

endmodule
