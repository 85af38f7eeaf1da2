// Refresh timer
module dmc_refresh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic [11:0] t_refi,

  // refresh commands issued in the current cycle
  input  logic        prea_issued,
  input  logic        ref_issued,

  output logic        due,
  output logic        due_next,
  output logic        prea_owed,
  output logic        prea_owed_next,
  output logic        due_soon
);

  logic [11:0] count_q;
  logic        running_q;
  logic        tick;
  logic [1:0]  owed_q;
  logic [1:0]  owed_d;
  logic        due_q;
  logic        prea_owed_q;
  logic        prea_owed_d;

  // Fall due at the start and every t_refi after
  // The interval is counted from the due point, not from the REF, so refreshes do not drift.
  assign tick = init_done && (!running_q || (count_q == 12'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q   <= '0;
      running_q <= 1'b0;
    end else begin
      running_q <= init_done;
      if (!init_done) begin
        count_q <= '0;
      end else if (tick) begin
        count_q <= t_refi - 12'(t_refi != 12'd0);
      end else begin
        count_q <= count_q - 12'd1;
      end
    end
  end

  // Count refreshes owed
  always_comb begin
    owed_d = owed_q;
    if (tick && !ref_issued && (owed_q != 2'd3)) begin
      owed_d = owed_q + 2'd1;
    end else if (!tick && ref_issued && (owed_q != 2'd0)) begin
      owed_d = owed_q - 2'd1;
    end
  end

  // Precharge all banks before the first refresh, because the DRAM may have rows open
  assign prea_owed_d = prea_owed_q && !(init_done && prea_issued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q      <= '0;
      due_q       <= 1'b0;
      prea_owed_q <= 1'b1;
    end else begin
      owed_q      <= owed_d;
      due_q       <= owed_d != 2'd0;
      prea_owed_q <= prea_owed_d;
    end
  end

  assign due            = due_q;
  assign due_next       = owed_d != 2'd0;
  assign prea_owed      = prea_owed_q;
  assign prea_owed_next = prea_owed_d;
  assign due_soon       = due_q || tick;

endmodule
