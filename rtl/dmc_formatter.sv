// DRAM command formatter
module dmc_formatter
  import dmc_pkg::*;
(
  input  logic             clk,
  input  logic             clk_gated,
  input  logic             clk_command,
  input  logic             rst_n,

  input  sched_cmd_t       cmd,
  input  logic             act_next,
  input  logic [3:0]       wdl,
  input  logic             fault_row_arm,
  input  logic             fault_col_arm,
  input  logic [3:0]       fault_addr_bit,

  output logic [1:0]       phy_cke,
  output logic [1:0]       phy_cs_n,
  output logic [1:0]       phy_ras_n,
  output logic [1:0]       phy_cas_n,
  output logic [1:0]       phy_we_n,
  output logic [1:0]       phy_odt,
  output logic [5:0]       phy_ba,
  output logic [27:0]      phy_addr,
  output logic [1:0]       phy_cmd_par,

  output logic             fault_row_done,
  output logic             fault_col_done,
  output logic             recheck_fail,
  output logic             cke_state,

  output logic             rd_issue_next,
  output logic             rd_issue_valid,
  output logic [21:0]      rd_issue_block,
  output logic [1:0]       rd_issue_burst,
  output logic [7:0]       rd_issue_id,
  output logic             rd_issue_first,

  output logic             wr_issue_next,
  output logic             wr_issue_valid,
  output logic [4:0]       wr_issue_slot,
  output logic [1:0]       wr_issue_burst,
  output logic             wr_issue_last,

  output logic             cg_en
);

  // decode the scheduler command
  logic is_act;
  logic is_rd;
  logic is_wr;
  logic is_pre;
  logic is_prea;
  logic is_ref;
  logic is_mrs;

  assign is_act  = cmd.valid && (cmd.op == CMD_ACT);
  assign is_rd   = cmd.valid && (cmd.op == CMD_RD);
  assign is_wr   = cmd.valid && (cmd.op == CMD_WR);
  assign is_pre  = cmd.valid && (cmd.op == CMD_PRE);
  assign is_prea = cmd.valid && (cmd.op == CMD_PREA);
  assign is_ref  = cmd.valid && (cmd.op == CMD_REF);
  assign is_mrs  = cmd.valid && (cmd.op == CMD_MRS);

  // encode slot 0
  logic        slot_cs_n;
  logic        slot_ras_n;
  logic        slot_cas_n;
  logic        slot_we_n;
  logic [2:0]  slot_ba;
  logic [13:0] slot_addr;

  always_comb begin
    slot_cs_n  = 1'b1;
    slot_ras_n = 1'b1;
    slot_cas_n = 1'b1;
    slot_we_n  = 1'b1;
    slot_ba    = 3'd0;
    slot_addr  = 14'd0;
    if (is_act) begin
      slot_cs_n  = 1'b0;
      slot_ras_n = 1'b0;
      slot_ba    = cmd.bank;
      slot_addr  = cmd.addr;
    end
    if (is_rd || is_wr) begin
      slot_cs_n  = 1'b0;
      slot_cas_n = 1'b0;
      slot_we_n  = !is_wr;
      slot_ba    = cmd.bank;
      slot_addr  = {4'b0000, cmd.addr[9:0]};
    end
    if (is_pre || is_prea) begin
      slot_cs_n  = 1'b0;
      slot_ras_n = 1'b0;
      slot_we_n  = 1'b0;
      slot_ba    = is_pre ? cmd.bank : 3'd0;
      slot_addr  = is_prea ? 14'h0400 : 14'd0;
    end
    if (is_ref) begin
      slot_cs_n  = 1'b0;
      slot_ras_n = 1'b0;
      slot_cas_n = 1'b0;
    end
    if (is_mrs) begin
      slot_cs_n  = 1'b0;
      slot_ras_n = 1'b0;
      slot_cas_n = 1'b0;
      slot_we_n  = 1'b0;
      slot_ba    = cmd.bank;
      slot_addr  = cmd.addr;
    end
  end

  // flip a driven address bit
  logic        row_fault_taken_q;
  logic        col_fault_taken_q;
  logic        row_fault_now;
  logic        col_fault_now;
  logic [13:0] fault_mask;
  logic [13:0] driven_addr;

  // Bit numbers 14 and 15 select no pin, so such a fault completes without a flip.
  always_comb begin
    fault_mask = 14'd0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (fault_addr_bit == 4'(bit_index)) fault_mask[bit_index] = 1'b1;
    end
  end

  assign row_fault_now = is_act && fault_row_arm && !row_fault_taken_q;
  assign col_fault_now = is_rd && fault_col_arm && !col_fault_taken_q;
  assign driven_addr   = (row_fault_now || col_fault_now) ? (slot_addr ^ fault_mask) : slot_addr;

  // An arm stays high for a cycle after its done pulse, so each fault is taken once until the arm drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_fault_taken_q <= 1'b0;
      col_fault_taken_q <= 1'b0;
      fault_row_done    <= 1'b0;
      fault_col_done    <= 1'b0;
    end else begin
      row_fault_taken_q <= fault_row_arm && (row_fault_taken_q || row_fault_now);
      col_fault_taken_q <= fault_col_arm && (col_fault_taken_q || col_fault_now);
      fault_row_done    <= row_fault_now;
      fault_col_done    <= col_fault_now;
    end
  end

  // compute the command parity
  logic slot_par;

  assign slot_par = ^{slot_ras_n, slot_cas_n, slot_we_n, slot_ba, driven_addr};

  // follow CKE commands
  logic cke_q;
  logic cke_next;

  always_comb begin
    cke_next = cke_q;
    if (cmd.valid && (cmd.op == CMD_CKE_HI)) cke_next = 1'b1;
    if (cmd.valid && (cmd.op == CMD_CKE_LO)) cke_next = 1'b0;
  end

  // hold ODT through the write data
  logic [4:0] odt_remaining_q;
  logic [4:0] odt_remaining_next;
  logic       odt_next;

  always_comb begin
    odt_remaining_next = odt_remaining_q;
    if (odt_remaining_q != 5'd0) odt_remaining_next = odt_remaining_q - 5'd1;
    if (is_wr) odt_remaining_next = {1'b0, wdl} + 5'd1;
  end

  assign odt_next = is_wr || (odt_remaining_q != 5'd0);

  // register the pins, slot 1 deselect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cke_q           <= 1'b0;
      odt_remaining_q <= 5'd0;
      phy_cke         <= 2'b00;
      phy_cs_n        <= 2'b11;
      phy_ras_n       <= 2'b11;
      phy_cas_n       <= 2'b11;
      phy_we_n        <= 2'b11;
      phy_odt         <= 2'b00;
      phy_ba          <= 6'd0;
      phy_addr        <= 28'd0;
      phy_cmd_par     <= 2'b11;
    end else begin
      cke_q           <= cke_next;
      odt_remaining_q <= odt_remaining_next;
      phy_cke         <= {2{cke_next}};
      phy_cs_n        <= {1'b1, slot_cs_n};
      phy_ras_n       <= {1'b1, slot_ras_n};
      phy_cas_n       <= {1'b1, slot_cas_n};
      phy_we_n        <= {1'b1, slot_we_n};
      phy_odt         <= {2{odt_next}};
      phy_ba          <= {3'd0, slot_ba};
      phy_addr        <= {14'd0, driven_addr};
      phy_cmd_par     <= {1'b1, slot_par};
    end
  end

  assign cke_state = cke_q;

  // Report RD and WR issue. These registers and the request's CRC and ID below follow cmd alone, so
  // they run on the scheduler's clock, which is open for every change of cmd and for the cycle after
  // each command.
  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      rd_issue_valid <= 1'b0;
      rd_issue_block <= 22'd0;
      rd_issue_burst <= 2'd0;
      rd_issue_id    <= 8'd0;
      rd_issue_first <= 1'b0;
      wr_issue_valid <= 1'b0;
      wr_issue_slot  <= 5'd0;
      wr_issue_burst <= 2'd0;
      wr_issue_last  <= 1'b0;
    end else begin
      rd_issue_valid <= is_rd;
      rd_issue_block <= is_rd ? cmd.block : 22'd0;
      rd_issue_burst <= is_rd ? cmd.burst : 2'd0;
      rd_issue_id    <= is_rd ? cmd.id : 8'd0;
      rd_issue_first <= is_rd && cmd.first;
      wr_issue_valid <= is_wr;
      wr_issue_slot  <= is_wr ? cmd.wb_slot : 5'd0;
      wr_issue_burst <= is_wr ? cmd.burst : 2'd0;
      wr_issue_last  <= is_wr && cmd.last;
    end
  end

  assign rd_issue_next = is_rd;
  assign wr_issue_next = is_wr;

  // keep the request CRC and ID
  logic [7:0] pin_crc_q;
  logic [7:0] pin_id_q;

  always_ff @(posedge clk_command) begin
    pin_crc_q <= cmd.crc;
    pin_id_q  <= cmd.id;
  end

  // Decode the pins. The write bit comes from the driven command, because the request's own bit
  // cannot show a RD driven for a write.
  logic pin_act;
  logic pin_access;
  logic pin_write;
  logic unused_request_write;

  assign unused_request_write = cmd.write;

  assign pin_act    = !phy_cs_n[0] && !phy_ras_n[0] && phy_cas_n[0] && phy_we_n[0];
  assign pin_access = !phy_cs_n[0] && phy_ras_n[0] && !phy_cas_n[0];
  assign pin_write  = !phy_we_n[0];

  // record each bank's driven row
  logic [13:0] row_record_q [8];

  always_ff @(posedge clk_gated) begin
    if (pin_act) row_record_q[phy_ba[2:0]] <= phy_addr[13:0];
  end

  // Clock the row records only in the two cycles after an ACT leaves the scheduler. The
  // scheduler's bank rows take it in the first and this record in the second, once it is on the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en <= 1'b0;
    end else begin
      cg_en <= act_next || is_act;
    end
  end

  // recheck the CRC of the driven address
  logic [21:0] driven_block;
  logic [7:0]  driven_crc;

  assign driven_block = {row_record_q[phy_ba[2:0]], phy_ba[2:0], phy_addr[9:5]};

  dmc_crc8 u_recheck_crc (
    .write (pin_write),
    .id    (pin_id_q),
    .addr  (driven_block),
    .crc   (driven_crc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recheck_fail <= 1'b0;
    end else begin
      recheck_fail <= pin_access && (driven_crc != pin_crc_q);
    end
  end

endmodule
