// DRAM bank state
module dmc_bank (
  input  logic        clk,
  input  logic        clk_row,
  input  logic        rst_n,

  // same-bank bounds
  input  logic [3:0]  t_rcd,
  input  logic [3:0]  t_rp,
  input  logic [4:0]  t_ras,
  input  logic [4:0]  t_rc,
  input  logic [3:0]  t_rtp,
  input  logic [3:0]  t_wr,

  // commands to this bank in the current cycle
  input  logic        activate,
  input  logic        precharge,
  input  logic        read,
  input  logic        write,

  // row of an ACT issued in the previous cycle
  input  logic [13:0] activate_row_q,

  // registered state
  output logic        open,
  output logic [13:0] row,
  output logic        can_activate,
  output logic        can_precharge,
  output logic        can_access,
  output logic        row_event,
  output logic        busy
);

  logic        open_q;
  logic        open_d;
  logic [13:0] row_q;
  logic        row_event_q;
  logic [2:0]  unused_next;
  logic [2:0]  timer_busy;

  // Track the open row
  assign open_d = activate || (open_q && !precharge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      row_event_q <= 1'b0;
    end else begin
      open_q      <= open_d;
      row_event_q <= activate || precharge;
    end
  end

  // Record the row a cycle after the ACT, from the registered command, so that the gate of the row
  // records can open a cycle ahead. In that cycle the row is passed on from the command.
  always_ff @(posedge clk_row) begin
    if (row_event_q && open_q) begin
      row_q <= activate_row_q;
    end
  end

  // Time ACT after PRE and ACT
  dmc_sched_wait #(
    .WIDTH   (5),
    .SOURCES (2)
  ) u_act_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      ({precharge, activate}),
    .bound      ({{1'b0, t_rp}, t_rc}),
    .allow      (!open_d),
    .ready      (can_activate),
    .ready_next (unused_next[0]),
    .busy       (timer_busy[0])
  );

  // Time PRE after ACT, RD and WR
  dmc_sched_wait #(
    .WIDTH   (5),
    .SOURCES (3)
  ) u_pre_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      ({write, read, activate}),
    .bound      ({{1'b0, t_wr}, {1'b0, t_rtp}, t_ras}),
    .allow      (open_d),
    .ready      (can_precharge),
    .ready_next (unused_next[1]),
    .busy       (timer_busy[1])
  );

  // Time RD and WR after ACT
  dmc_sched_wait #(
    .WIDTH   (4),
    .SOURCES (1)
  ) u_col_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (activate),
    .bound      (t_rcd),
    .allow      (open_d),
    .ready      (can_access),
    .ready_next (unused_next[2]),
    .busy       (timer_busy[2])
  );

  assign open      = open_q;
  assign row       = row_event_q ? activate_row_q : row_q;
  assign row_event = row_event_q;
  assign busy      = |timer_busy;

endmodule
