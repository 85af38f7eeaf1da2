// Write data path
module dmc_write_path (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        rst_n,

  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [63:0] host_wr_data,
  input  logic        host_wr_last,

  input  logic        wb_alloc_next,
  input  logic        wb_alloc,
  input  logic [21:0] wb_alloc_block,
  output logic        wb_room,
  output logic [4:0]  wb_next_slot,
  output logic        wb_filled,
  output logic [4:0]  wb_filled_slot,

  input  logic        wr_issue_next,
  input  logic        wr_issue_valid,
  input  logic [4:0]  wr_issue_slot,
  input  logic [1:0]  wr_issue_burst,
  input  logic        wr_issue_last,
  input  logic [3:0]  wdl,

  input  logic        fault_data1_arm,
  input  logic        fault_data2_arm,
  input  logic [4:0]  fault_data_bit,
  output logic        fault_data_done,

  output logic        phy_wr_en,
  output logic [95:0] phy_wr_data,
  output logic [11:0] phy_wr_par,

  output logic        wlast_mismatch,
  output logic        cg_en
);

  // count owed write requests
  logic       accept;
  logic [2:0] word_q;
  logic       word_last;
  logic [5:0] owed_q;
  logic [5:0] owed_next;
  logic       ready_next;

  assign accept     = host_wr_valid && host_wr_ready;
  assign word_last  = (word_q == 3'd7);
  assign owed_next  = owed_q + 6'(wb_alloc) - 6'(accept && word_last);
  assign ready_next = (owed_next != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wr_ready  <= 1'b0;
      wlast_mismatch <= 1'b0;
    end else begin
      host_wr_ready  <= ready_next;
      wlast_mismatch <= accept && (host_wr_last != word_last);
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= 6'd0;
      word_q <= 3'd0;
    end else begin
      owed_q <= owed_next;
      if (accept) word_q <= word_q + 3'd1;
    end
  end

  // hold the allocation a cycle
  logic        alloc_valid_q;
  logic [4:0]  alloc_slot_q;
  logic [21:0] alloc_block_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= wb_alloc;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (wb_alloc) begin
      alloc_slot_q  <= wb_next_slot;
      alloc_block_q <= wb_alloc_block;
    end
  end

  // queue owed requests in order
  logic        arrival_empty;
  logic [26:0] arrival_head;
  logic [4:0]  head_slot;
  logic [21:0] head_block;

  dmc_write_fifo #(
    .WIDTH      (27),
    .DEPTH_LOG2 (5)
  ) u_arrival (
    .clk       (clk_gated),
    .clk_store (clk_gated),
    .rst_n     (rst_n),
    .push      (alloc_valid_q),
    .push_data ({alloc_slot_q, alloc_block_q}),
    .pop       (accept && word_last),
    .empty     (arrival_empty),
    .head      (arrival_head)
  );

  // A request allocated in the previous cycle is not yet in the FIFO, and only it can be owed then.
  assign head_slot  = arrival_empty ? alloc_slot_q : arrival_head[26:22];
  assign head_block = arrival_empty ? alloc_block_q : arrival_head[21:0];

  // register the host word
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [2:0]  in_word_q;
  logic [4:0]  in_slot_q;
  logic [21:0] in_block_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk_gated) begin
    in_data_q  <= host_wr_data;
    in_word_q  <= word_q;
    in_slot_q  <= head_slot;
    in_block_q <= head_block;
  end

  // encode the four beats
  logic [7:0] check [4];

  for (genvar beat = 0; beat < 4; beat++) begin : g_encoder
    dmc_secded_enc #(
      .POS (beat)
    ) u_encoder (
      .data  (in_data_q[16*beat +: 16]),
      .addr  ({in_block_q, in_word_q[2:1]}),
      .half  (in_word_q[0]),
      .check (check[beat])
    );
  end

  // sort beats by byte lane
  logic [95:0] lane_word;

  for (genvar beat = 0; beat < 4; beat++) begin : g_lane
    assign lane_word[8*beat +: 8]      = in_data_q[16*beat +: 8];
    assign lane_word[32 + 8*beat +: 8] = in_data_q[16*beat + 8 +: 8];
    assign lane_word[64 + 8*beat +: 8] = check[beat];
  end

  // flip bits for a data fault
  logic        data_fault_taken_q;
  logic        data_fault_now;
  logic [23:0] flip_bits;
  logic [95:0] flip_mask;

  // Bit numbers 24 to 31 select no bit, so such a fault completes without a flip.
  always_comb begin
    flip_bits = 24'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (fault_data_bit == 5'(bit_index)) begin
        flip_bits[bit_index] = 1'b1;
        if (fault_data2_arm) flip_bits[(bit_index + 1) % 24] = 1'b1;
      end
    end
  end

  assign data_fault_now = in_valid_q && (in_word_q == 3'd0) && (fault_data1_arm || fault_data2_arm)
                       && !data_fault_taken_q;
  assign flip_mask      = data_fault_now ? {24'd0, flip_bits[23:16], 24'd0, flip_bits[15:8], 24'd0, flip_bits[7:0]}
                                         : 96'd0;

  // The arm is still high in the cycle after the done pulse, so a taken fault waits for the arm to drop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fault_taken_q <= 1'b0;
      fault_data_done    <= 1'b0;
    end else begin
      data_fault_taken_q <= (fault_data1_arm || fault_data2_arm) && (data_fault_taken_q || data_fault_now);
      fault_data_done    <= data_fault_now;
    end
  end

  // register the buffer write
  logic        store_valid_q;
  logic [7:0]  store_addr_q;
  logic [95:0] store_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
    end else begin
      store_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    store_addr_q <= {in_slot_q, in_word_q};
    store_data_q <= lane_word ^ flip_mask;
  end

  // report filled slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_filled      <= 1'b0;
      wb_filled_slot <= 5'd0;
    end else begin
      wb_filled      <= store_valid_q && (store_addr_q[2:0] == 3'd7);
      wb_filled_slot <= (store_valid_q && (store_addr_q[2:0] == 3'd7)) ? store_addr_q[7:3] : 5'd0;
    end
  end

  // delay each WR to its data
  logic [10:0] due_marker_q;
  logic [10:0] due_marker_next;
  logic        direct_issue;
  logic        launch;
  logic        pending_empty;
  logic [7:0]  pending_head;
  logic [4:0]  launch_slot;
  logic [1:0]  launch_burst;
  logic        launch_last;

  assign direct_issue = wr_issue_valid && (wdl <= 4'd4);
  assign launch       = direct_issue || due_marker_q[0];

  // A WR in cycle t must start its buffer read in cycle t + wdl - 4, so the marker starts wdl - 5 places up.
  always_comb begin
    due_marker_next = due_marker_q >> 1;
    if (wr_issue_valid && (wdl > 4'd4)) due_marker_next[wdl - 4'd5] = 1'b1;
  end

  dmc_write_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (3)
  ) u_pending (
    .clk       (clk_gated),
    .clk_store (clk_gated),
    .rst_n     (rst_n),
    .push      (wr_issue_valid && !direct_issue),
    .push_data ({wr_issue_slot, wr_issue_burst, wr_issue_last}),
    .pop       (due_marker_q[0] && !pending_empty),
    .empty     (pending_empty),
    .head      (pending_head)
  );

  assign launch_slot  = due_marker_q[0] ? pending_head[7:3] : wr_issue_slot;
  assign launch_burst = due_marker_q[0] ? pending_head[2:1] : wr_issue_burst;
  assign launch_last  = due_marker_q[0] ? pending_head[0] : wr_issue_last;

  // read the two burst words
  logic       read_en_q;
  logic [7:0] read_addr_q;
  logic       second_q;
  logic [4:0] second_slot_q;
  logic [1:0] second_burst_q;
  logic       second_last_q;
  logic       read_en_next;
  logic       release_valid;

  assign read_en_next  = launch || second_q;
  assign release_valid = second_q && second_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      second_q  <= 1'b0;
    end else begin
      read_en_q <= read_en_next;
      second_q  <= launch;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      due_marker_q <= 11'd0;
    end else begin
      due_marker_q <= due_marker_next;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (launch) begin
      read_addr_q    <= {launch_slot, launch_burst, 1'b0};
      second_slot_q  <= launch_slot;
      second_burst_q <= launch_burst;
      second_last_q  <= launch_last;
    end else if (second_q) begin
      read_addr_q    <= {second_slot_q, second_burst_q, 1'b1};
    end
  end

  // store a byte lane a macro
  logic [31:0] buffer_rd_data [3];

  dmc_sram_256x32 u_wb0 (
    .clk     (clk_gated),
    .wr_en   (store_valid_q),
    .wr_addr (store_addr_q),
    .wr_data (store_data_q[31:0]),
    .rd_en   (read_en_q),
    .rd_addr (read_addr_q),
    .rd_data (buffer_rd_data[0])
  );

  dmc_sram_256x32 u_wb1 (
    .clk     (clk_gated),
    .wr_en   (store_valid_q),
    .wr_addr (store_addr_q),
    .wr_data (store_data_q[63:32]),
    .rd_en   (read_en_q),
    .rd_addr (read_addr_q),
    .rd_data (buffer_rd_data[1])
  );

  dmc_sram_256x32 u_wb2 (
    .clk     (clk_gated),
    .wr_en   (store_valid_q),
    .wr_addr (store_addr_q),
    .wr_data (store_data_q[95:64]),
    .rd_en   (read_en_q),
    .rd_addr (read_addr_q),
    .rd_data (buffer_rd_data[2])
  );

  // capture the half-cycle read
  logic        read_out_q;
  logic        capture_valid_q;
  logic [95:0] rd_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out_q      <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      read_out_q      <= read_en_q;
      capture_valid_q <= read_out_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    rd_capture_q <= {buffer_rd_data[2], buffer_rd_data[1], buffer_rd_data[0]};
  end

  // compute beat parity
  logic [11:0] beat_parity;

  for (genvar byte_index = 0; byte_index < 12; byte_index++) begin : g_parity
    assign beat_parity[byte_index] = ^rd_capture_q[8*byte_index +: 8];
  end

  // drive the PHY write data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_wr_en <= 1'b0;
    end else begin
      phy_wr_en <= capture_valid_q;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      phy_wr_data <= 96'd0;
      phy_wr_par  <= 12'd0;
    end else begin
      phy_wr_data <= capture_valid_q ? rd_capture_q : 96'd0;
      phy_wr_par  <= capture_valid_q ? beat_parity : 12'd0;
    end
  end

  // track the free slots
  dmc_write_slots u_slots (
    .clk           (clk),
    .clk_gated     (clk_gated),
    .rst_n         (rst_n),
    .alloc         (wb_alloc),
    .release_valid (release_valid),
    .release_slot  (second_slot_q),
    .wb_room       (wb_room),
    .wb_next_slot  (wb_next_slot)
  );

  // Enable the clock a cycle ahead. The gate stays open in reset, so that the PHY data registers
  // behind it are cleared even where the reset never falls (a simulation from a random start).
  // The queue and the formatter announce an allocation and a WR a cycle early, and a WR waiting in
  // the markers keeps the gate open until its read starts. The counters, pointers, free slots and
  // read address behind the gate change only in such cycles or with an accepted word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en <= 1'b1;
    end else begin
      cg_en <= wb_alloc_next || wb_alloc || ready_next || accept || in_valid_q
            || wr_issue_next || wr_issue_valid || (|due_marker_q)
            || read_en_next || read_en_q || read_out_q || capture_valid_q;
    end
  end

endmodule
