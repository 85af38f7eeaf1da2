// Lane alignment
module dmc_read_align (
  input  logic                  clk,
  input  logic                  clk_gated,
  input  logic                  rst_n,
  input  logic                  started,
  input  logic [2:0][3:0]       wr_ptr_gray,
  input  logic [2:0][7:0][31:0] ebuf_data,
  input  logic [2:0]            overflow_toggle,
  output logic [2:0][3:0]       rd_ptr_gray,
  output logic                  pop,
  output logic [2:0][31:0]      word_q,
  output logic                  lane_ovf,
  output logic                  overflow_seen
);

  logic [2:0][3:0] wr_ptr_sync;
  logic [2:0]      lane_ready;
  logic [3:0]      rd_ptr_q;
  logic [3:0]      rd_ptr_next;
  logic [2:0]      overflow_sync;
  logic [2:0]      overflow_prev_q;
  logic [2:0]      drop;
  logic [2:0]      drop_pending_q;
  logic [3:0]      drop_total;

  // one synchronizer for each lane pointer
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    dmc_sync #(
      .WIDTH (4)
    ) u_wr_ptr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_ptr_gray[lane]),
      .q     (wr_ptr_sync[lane])
    );

    dmc_sync u_overflow_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (overflow_toggle[lane]),
      .q     (overflow_sync[lane])
    );

    assign lane_ready[lane] = wr_ptr_sync[lane] != rd_ptr_gray[lane];

    // Keep a Gray register for each lane, so that each can be placed near its lane.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_ptr_gray[lane] <= '0;
      end else if (pop) begin
        rd_ptr_gray[lane] <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
    end

    // read the oldest word of the lane
    always_ff @(posedge clk_gated) begin
      word_q[lane] <= ebuf_data[lane][rd_ptr_q[2:0]];
    end
  end

  // pop one word from every lane once all three have one
  assign pop         = started && &lane_ready;
  assign rd_ptr_next = rd_ptr_q + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_q <= '0;
    end else if (pop) begin
      rd_ptr_q <= rd_ptr_next;
    end
  end

  // Count dropped words, one pulse each. A toggle before the start-up count ends comes from the
  // lane clears and is ignored, as the lane words are.
  assign drop       = (overflow_sync ^ overflow_prev_q) & {3{started}};
  assign drop_total = 4'(drop_pending_q) + 4'(drop[0]) + 4'(drop[1]) + 4'(drop[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_prev_q <= '0;
      drop_pending_q  <= '0;
      lane_ovf        <= 1'b0;
      overflow_seen   <= 1'b0;
    end else begin
      overflow_prev_q <= overflow_sync;
      lane_ovf        <= drop_total != 4'd0;
      if (drop_total > 4'd8) begin
        drop_pending_q <= 3'd7;
      end else if (drop_total != 4'd0) begin
        drop_pending_q <= 3'(drop_total - 4'd1);
      end
      if (drop != 3'd0) begin
        overflow_seen <= 1'b1;
      end
    end
  end

endmodule
