// Command scheduler
module dmc_scheduler
  import dmc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic                                    clk_gated,
  input  logic                                    clk_row,
  input  logic                                    rst_n,
  input  timing_t                                 timing,
  input  logic                                    started,
  input  logic                                    init_done,

  // initialization commands
  input  logic                                    init_cmd_valid,
  input  logic [2:0]                              init_cmd_op,
  input  logic [2:0]                              init_cmd_bank,
  input  logic [13:0]                             init_cmd_addr,
  output logic                                    init_cmd_done,

  // read return
  input  logic                                    rb_slot_free,

  // command to the formatter, and an ACT in it from the next cycle on
  output sched_cmd_t                              cmd,
  output logic                                    act_next,

  // queue entries
  input  logic                                    queue_busy,
  input  logic [QUEUE_DEPTH-1:0]                  entry_ready,
  input  logic [QUEUE_DEPTH-1:0]                  entry_write,
  input  logic [QUEUE_DEPTH-1:0]                  entry_row_hit,
  input  logic [QUEUE_DEPTH-1:0]                  entry_oldest,
  input  logic [QUEUE_DEPTH-1:0][7:0]             entry_bank,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
  input  logic [7:0]                              oldest_miss_bank,
  input  logic [7:0]                              ready_hit_bank,
  input  logic                                    oldest_hit_write,
  input  logic                                    oldest_hit_read,
  input  logic [QUEUE_DEPTH-1:0][21:0]            entry_block,
  input  logic [QUEUE_DEPTH-1:0][7:0]             entry_id,
  input  logic [QUEUE_DEPTH-1:0][7:0]             entry_crc,
  input  logic [QUEUE_DEPTH-1:0][4:0]             entry_wb_slot,

  // bank state and issue state to the queue
  output logic [7:0]                              bank_open,
  output logic [7:0][13:0]                        bank_row,
  output logic [7:0]                              row_event,
  output logic                                    row_event_open,
  output logic [13:0]                             row_event_row,
  output logic [QUEUE_DEPTH-1:0]                  entry_active,
  output logic [QUEUE_DEPTH-1:0]                  entry_free,

  // clock gate, also asked for by the registers
  input  logic                                    cg_request,
  output logic                                    cg_en
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [7:0]             can_activate;
  logic [7:0]             can_precharge;
  logic [7:0]             can_access;
  logic [7:0]             bank_activate;
  logic [7:0]             bank_precharge;
  logic [7:0]             bank_read;
  logic [7:0]             bank_write;
  logic [7:0]             bank_busy;
  logic [3:0]             wait_busy;

  logic                   rrd_ok_next;
  logic                   unused_rrd_ok;
  logic                   rd_ok;
  logic                   rd_ok_next;
  logic                   wr_ok;
  logic                   wr_ok_next;
  logic                   any_ok;
  logic                   any_ok_next;
  logic [3:0][4:0]        faw_q;
  logic [3:0][4:0]        faw_d;
  logic [4:0]             faw_gap;
  logic                   faw_zero_d;

  logic                   refresh_due;
  logic                   refresh_due_next;
  logic                   refresh_soon;
  logic                   prea_owed;
  logic                   prea_owed_next;
  logic                   refresh_go;
  logic                   refresh_prea;
  logic                   refresh_ref;
  logic                   prea_allowed;
  logic                   ref_allowed;

  logic                   init_busy_q;
  logic                   init_take;
  logic                   init_allowed;
  logic                   init_issue;
  cmd_op_t                init_op;

  logic [DEPTH-1:0]       active_q;
  logic                   active_any_q;
  logic                   active_write_q;
  logic [7:0]             active_bank_q;
  logic [1:0]             burst_q;
  logic                   active_any_d;

  logic                   entry_go_d;
  logic                   first_go_d;
  logic                   entry_go_q;
  logic                   act_go_q;
  logic                   rd_first_go_q;
  logic                   wr_first_go_q;
  logic [7:0]             act_ok;
  logic [7:0]             act_young_ok;
  logic [7:0]             pre_ok;
  logic [7:0]             pre_young_ok;
  logic [7:0]             rd_first_ok;
  logic [7:0]             wr_first_ok;
  logic [7:0]             rd_young_ok;
  logic [7:0]             wr_young_ok;
  logic [DEPTH-1:0]       allow_act;
  logic [DEPTH-1:0]       allow_pre;
  logic [DEPTH-1:0]       allow_col;
  logic [DEPTH-1:0]       request;
  logic [DEPTH-1:0]       pick;
  logic                   burst_go;
  logic                   burst_last;
  logic [DEPTH-1:0]       entry_grant;
  logic [DEPTH-1:0]       select;

  logic                   issue_act;
  logic                   issue_pre;
  logic                   issue_first;
  logic                   first_write;
  logic                   issue_rd;
  logic                   issue_wr;
  logic                   issue_prea;
  logic                   issue_ref;
  logic                   issue_mrs;
  logic [7:0]             grant_bank;
  logic [21:0]            grant_block;
  logic [7:0]             grant_id;
  logic [7:0]             grant_crc;
  logic [4:0]             grant_wb_slot;
  logic                   grant_write;

  sched_cmd_t             cmd_d;
  sched_cmd_t             cmd_q;
  logic                   init_cmd_done_q;
  logic                   wake;
  logic                   cg_en_q;

  // Keep the same-bank bounds
  for (genvar b = 0; b < 8; b++) begin : g_bank
    dmc_bank u_bank (
      .clk            (clk_gated),
      .clk_row        (clk_row),
      .rst_n          (rst_n),
      .t_rcd          (timing.t_rcd),
      .t_rp           (timing.t_rp),
      .t_ras          (timing.t_ras),
      .t_rc           (timing.t_rc),
      .t_rtp          (timing.t_rtp),
      .t_wr           (timing.t_wr),
      .activate       (bank_activate[b]),
      .precharge      (bank_precharge[b]),
      .read           (bank_read[b]),
      .write          (bank_write[b]),
      .activate_row_q (cmd_q.addr),
      .open           (bank_open[b]),
      .row            (bank_row[b]),
      .can_activate   (can_activate[b]),
      .can_precharge  (can_precharge[b]),
      .can_access     (can_access[b]),
      .row_event      (row_event[b]),
      .busy           (bank_busy[b])
    );
  end

  // Keep the bounds between banks
  dmc_sched_wait #(
    .WIDTH   (4),
    .SOURCES (1)
  ) u_rrd_wait (
    .clk        (clk_gated),
    .rst_n      (rst_n),
    .start      (issue_act),
    .bound      (timing.t_rrd),
    .allow      (1'b1),
    .ready      (unused_rrd_ok),
    .ready_next (rrd_ok_next),
    .busy       (wait_busy[0])
  );

  dmc_sched_wait #(
    .WIDTH   (4),
    .SOURCES (2)
  ) u_rd_wait (
    .clk        (clk_gated),
    .rst_n      (rst_n),
    .start      ({issue_wr, issue_rd}),
    .bound      ({timing.t_wtr, 4'd2}),
    .allow      (1'b1),
    .ready      (rd_ok),
    .ready_next (rd_ok_next),
    .busy       (wait_busy[1])
  );

  dmc_sched_wait #(
    .WIDTH   (4),
    .SOURCES (2)
  ) u_wr_wait (
    .clk        (clk_gated),
    .rst_n      (rst_n),
    .start      ({issue_rd, issue_wr}),
    .bound      ({timing.t_rtw, 4'd2}),
    .allow      (1'b1),
    .ready      (wr_ok),
    .ready_next (wr_ok_next),
    .busy       (wait_busy[2])
  );

  dmc_sched_wait #(
    .WIDTH   (8),
    .SOURCES (2)
  ) u_any_wait (
    .clk        (clk_gated),
    .rst_n      (rst_n),
    .start      ({issue_mrs, issue_ref}),
    .bound      ({{4'd0, timing.t_mrd}, timing.t_rfc}),
    .allow      (1'b1),
    .ready      (any_ok),
    .ready_next (any_ok_next),
    .busy       (wait_busy[3])
  );

  // Keep the last four ACTs for t_faw
  assign faw_gap = timing.t_faw - 5'(timing.t_faw != 5'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      faw_d[k] = faw_q[k] - 5'(faw_q[k] != 5'd0);
    end
    faw_zero_d = faw_d[3] == 5'd0;
    if (issue_act) begin
      faw_zero_d = faw_d[2] == 5'd0;
      faw_d      = {faw_d[2:0], faw_gap};
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      faw_q <= '0;
    end else begin
      faw_q <= faw_d;
    end
  end

  // Time the refreshes
  dmc_refresh u_refresh (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .t_refi         (timing.t_refi),
    .prea_issued    (issue_prea),
    .ref_issued     (refresh_ref),
    .due            (refresh_due),
    .due_next       (refresh_due_next),
    .prea_owed      (prea_owed),
    .prea_owed_next (prea_owed_next),
    .due_soon       (refresh_soon)
  );

  // Check the all-bank commands
  assign prea_allowed = started && any_ok && (&(~bank_open | can_precharge));
  assign ref_allowed  = started && any_ok && (&can_activate);

  // Refresh after the request in progress
  // PRE all is left out when every bank is closed, except before the first refresh.
  assign refresh_go   = init_done && refresh_due && !active_any_q;
  assign refresh_prea = refresh_go && (prea_owed || (|bank_open)) && prea_allowed;
  assign refresh_ref  = refresh_go && !prea_owed && !(|bank_open) && ref_allowed;

  // Take one initialization command
  // A new command is taken only after init_cmd_valid has fallen, so the held request is issued once.
  // It also waits for the scheduler's clock, which opens the cycle after init_cmd_valid rises.
  assign init_take = started && !init_done && init_cmd_valid && !init_busy_q && cg_en_q;

  always_comb begin
    init_op      = CMD_NONE;
    init_allowed = 1'b1;
    case (init_cmd_op)
      3'd1: begin
        init_op      = CMD_PREA;
        init_allowed = prea_allowed;
      end
      3'd2: begin
        init_op      = CMD_REF;
        init_allowed = ref_allowed;
      end
      3'd3: begin
        init_op      = CMD_MRS;
        init_allowed = ref_allowed;
      end
      3'd4: begin
        init_op      = CMD_CKE_HI;
        init_allowed = any_ok;
      end
      3'd5: begin
        init_op      = CMD_CKE_LO;
        init_allowed = any_ok;
      end
      default: begin
        init_op      = CMD_NONE;
        init_allowed = 1'b1;
      end
    endcase
  end

  assign init_issue = init_take && init_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q     <= 1'b0;
      init_cmd_done_q <= 1'b0;
    end else begin
      init_cmd_done_q <= init_issue;
      if (init_issue) begin
        init_busy_q <= 1'b1;
      end else if (!init_cmd_valid) begin
        init_busy_q <= 1'b0;
      end
    end
  end

  // Gate the queue commands one cycle ahead
  // A first burst also waits one cycle after a request ends, so that the queue's oldest entry is current.
  // rb_slot_free is taken a cycle late too, which is safe because first bursts are at least 8 cycles apart.
  assign active_any_d = issue_first || (active_any_q && !burst_last);
  assign entry_go_d   = started && init_done && any_ok_next && !refresh_due_next && !prea_owed_next;
  assign first_go_d   = entry_go_d && !active_any_d && !burst_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_go_q    <= 1'b0;
      act_go_q      <= 1'b0;
      rd_first_go_q <= 1'b0;
      wr_first_go_q <= 1'b0;
    end else begin
      entry_go_q    <= entry_go_d;
      act_go_q      <= entry_go_d && rrd_ok_next && faw_zero_d;
      rd_first_go_q <= first_go_d && rd_ok_next && rb_slot_free;
      wr_first_go_q <= first_go_d && wr_ok_next;
    end
  end

  // Combine them with the bank state
  assign act_ok       = can_activate & ~row_event & {8{act_go_q}};
  assign act_young_ok = act_ok & ~oldest_miss_bank;
  assign pre_ok       = can_precharge & ~row_event & ~active_bank_q & {8{entry_go_q}};
  assign pre_young_ok = pre_ok & ~ready_hit_bank;
  assign rd_first_ok  = can_access & ~row_event & ~oldest_miss_bank & {8{rd_first_go_q}};
  assign wr_first_ok  = can_access & ~row_event & ~oldest_miss_bank & {8{wr_first_go_q}};
  assign rd_young_ok  = rd_first_ok & {8{!oldest_hit_write}};
  assign wr_young_ok  = wr_first_ok & {8{!oldest_hit_read}};

  // Find the next command of each entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       candidate;
    logic [7:0] act_bank_ok;
    logic [7:0] pre_bank_ok;
    logic [7:0] col_bank_ok;

    assign candidate   = entry_ready[i] && !active_q[i];
    assign act_bank_ok = entry_oldest[i] ? act_ok : act_young_ok;
    assign pre_bank_ok = (entry_oldest[i] ? pre_ok : pre_young_ok) & {8{!entry_row_hit[i]}};
    assign col_bank_ok = (entry_write[i] ? (entry_oldest[i] ? wr_first_ok : wr_young_ok)
                                         : (entry_oldest[i] ? rd_first_ok : rd_young_ok)) & {8{entry_row_hit[i]}};

    assign allow_act[i] = candidate && (|(entry_bank[i] & act_bank_ok));
    assign allow_pre[i] = candidate && (|(entry_bank[i] & pre_bank_ok));
    assign allow_col[i] = candidate && (|(entry_bank[i] & col_bank_ok));
    assign request[i]   = candidate && (|(entry_bank[i] & (act_bank_ok | pre_bank_ok | col_bank_ok)));
  end

  // Pick the oldest entry that can issue
  dmc_queue_oldest #(
    .DEPTH (DEPTH)
  ) u_pick (
    .request (request),
    .older   (entry_older),
    .grant   (pick)
  );

  // Give the request in progress its next burst first
  assign burst_go    = active_any_q && any_ok && (active_write_q ? wr_ok : rd_ok);
  assign burst_last  = burst_go && (burst_q == 2'd3);
  assign entry_grant = pick & {DEPTH{!burst_go}};
  assign select      = entry_grant | (active_q & {DEPTH{burst_go}});

  assign issue_act   = |(entry_grant & allow_act);
  assign issue_pre   = |(entry_grant & allow_pre);
  assign issue_first = |(entry_grant & allow_col);
  assign first_write = |(entry_grant & allow_col & entry_write);
  assign issue_rd    = (burst_go && !active_write_q) || (issue_first && !first_write);
  assign issue_wr    = (burst_go && active_write_q) || (issue_first && first_write);
  assign issue_prea  = refresh_prea || (init_issue && (init_op == CMD_PREA));
  assign issue_ref   = refresh_ref || (init_issue && (init_op == CMD_REF));
  assign issue_mrs   = init_issue && (init_op == CMD_MRS);

  // Tell the banks
  for (genvar b = 0; b < 8; b++) begin : g_bank_issue
    logic [DEPTH-1:0] in_bank;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign in_bank[i] = entry_bank[i][b];
    end

    assign bank_activate[b]  = |(entry_grant & allow_act & in_bank);
    assign bank_precharge[b] = (|(entry_grant & allow_pre & in_bank)) || issue_prea;
    assign bank_read[b]      = (|(entry_grant & allow_col & ~entry_write & in_bank))
                            || (burst_go && !active_write_q && active_bank_q[b]);
    assign bank_write[b]     = (|(entry_grant & allow_col & entry_write & in_bank))
                            || (burst_go && active_write_q && active_bank_q[b]);
  end

  // Select the payload of the granted entry
  always_comb begin
    grant_bank    = burst_go ? active_bank_q : 8'd0;
    grant_block   = '0;
    grant_id      = '0;
    grant_crc     = '0;
    grant_wb_slot = '0;
    grant_write   = burst_go && active_write_q;
    for (int i = 0; i < DEPTH; i++) begin
      grant_bank    = grant_bank | (entry_bank[i] & {8{entry_grant[i]}});
      grant_block   = grant_block | (entry_block[i] & {22{select[i]}});
      grant_id      = grant_id | (entry_id[i] & {8{select[i]}});
      grant_crc     = grant_crc | (entry_crc[i] & {8{select[i]}});
      grant_wb_slot = grant_wb_slot | (entry_wb_slot[i] & {5{select[i]}});
    end
    grant_write = grant_write || first_write;
  end

  // Track the request in progress
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      active_q       <= '0;
      active_any_q   <= 1'b0;
      active_write_q <= 1'b0;
      active_bank_q  <= '0;
      burst_q        <= '0;
    end else begin
      if (issue_first) begin
        active_q       <= entry_grant;
        active_any_q   <= 1'b1;
        active_write_q <= first_write;
        active_bank_q  <= grant_bank;
        burst_q        <= 2'd1;
      end else if (burst_go) begin
        burst_q <= burst_q + 2'd1;
        if (burst_last) begin
          active_q      <= '0;
          active_any_q  <= 1'b0;
          active_bank_q <= '0;
        end
      end
    end
  end

  // Build the command
  always_comb begin
    cmd_d = '0;
    if (init_issue) begin
      cmd_d.valid = init_op != CMD_NONE;
      cmd_d.op    = init_op;
      if (init_op == CMD_MRS) begin
        cmd_d.bank = init_cmd_bank;
        cmd_d.addr = init_cmd_addr;
      end
    end else if (refresh_prea) begin
      cmd_d.valid = 1'b1;
      cmd_d.op    = CMD_PREA;
    end else if (refresh_ref) begin
      cmd_d.valid = 1'b1;
      cmd_d.op    = CMD_REF;
    end else if (burst_go || issue_first) begin
      cmd_d.valid   = 1'b1;
      cmd_d.op      = grant_write ? CMD_WR : CMD_RD;
      cmd_d.bank    = grant_block[7:5];
      cmd_d.addr    = {4'd0, grant_block[4:0], (burst_go ? burst_q : 2'd0), 3'd0};
      cmd_d.write   = grant_write;
      cmd_d.id      = grant_id;
      cmd_d.crc     = grant_crc;
      cmd_d.block   = grant_block;
      cmd_d.burst   = burst_go ? burst_q : 2'd0;
      cmd_d.first   = !burst_go;
      cmd_d.last    = burst_last;
      cmd_d.wb_slot = grant_write ? grant_wb_slot : 5'd0;
    end else if (issue_act) begin
      cmd_d.valid = 1'b1;
      cmd_d.op    = CMD_ACT;
      cmd_d.bank  = grant_block[7:5];
      cmd_d.addr  = grant_block[21:8];
    end else if (issue_pre) begin
      cmd_d.valid = 1'b1;
      cmd_d.op    = CMD_PRE;
      cmd_d.bank  = grant_block[7:5];
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= cmd_d;
    end
  end

  // Open the clock a cycle ahead
  // A register behind the gate changes only with a command, a running timer or a command still in
  // cmd_q. A queue command needs an entry that was valid a cycle earlier, a refresh falls due at the
  // earliest in the cycle after due_soon, and an initialization command waits for the open gate. The
  // register block asks for the gate through cg_request. The gate stays open in reset, so that its
  // registers are cleared even where the reset never falls.
  assign wake = queue_busy || active_any_q || refresh_soon || init_cmd_valid || cmd_q.valid
             || (|bank_busy) || (|wait_busy) || (|faw_q) || cg_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_q <= 1'b1;
    end else begin
      cg_en_q <= wake;
    end
  end

  // Leave wdl to the formatter
  logic unused_wdl;

  assign unused_wdl = ^timing.wdl;

  // Drive the outputs
  assign cmd            = cmd_q;
  assign act_next       = cmd_d.valid && (cmd_d.op == CMD_ACT);
  assign init_cmd_done  = init_cmd_done_q;
  assign row_event_open = cmd_q.valid && (cmd_q.op == CMD_ACT);
  assign row_event_row  = cmd_q.addr;
  assign entry_active   = active_q;
  assign entry_free     = active_q & {DEPTH{burst_last}};
  assign cg_en          = cg_en_q;

endmodule
