// Lane elastic buffer
module dmc_lane (
  input  logic             lane_clk,
  input  logic             lane_rst_n,
  input  logic [31:0]      lane_data,
  input  logic             lane_valid,
  input  logic [3:0]       rd_ptr_gray,
  output logic [3:0]       wr_ptr_gray,
  output logic [7:0][31:0] ebuf_data,
  output logic             overflow_toggle
);

  logic [3:0] rd_ptr_sync;
  logic [3:0] wr_ptr_q;
  logic [3:0] wr_ptr_next;
  logic       full;
  logic       write;

  // bring the core's read pointer in
  dmc_sync #(
    .WIDTH (4)
  ) u_rd_ptr_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_sync)
  );

  // full when only the two top Gray bits differ
  assign full        = wr_ptr_gray == {~rd_ptr_sync[3:2], rd_ptr_sync[1:0]};
  assign write       = lane_valid && !full;
  assign wr_ptr_next = wr_ptr_q + 4'd1;

  // advance on the sampling edge
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wr_ptr_q        <= '0;
      wr_ptr_gray     <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr_q    <= wr_ptr_next;
        wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
      if (lane_valid && full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // store the word from the pins
  for (genvar row = 0; row < 8; row++) begin : g_row
    always_ff @(posedge lane_clk) begin
      if (write && wr_ptr_q[2:0] == 3'(row)) begin
        ebuf_data[row] <= lane_data;
      end
    end
  end

endmodule
