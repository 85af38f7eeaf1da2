// Issued bursts and return slots
module dmc_read_issue (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        rst_n,

  // RD on the pins, and one in the next cycle
  input  logic        rd_issue_next,
  input  logic        rd_issue,
  input  logic [21:0] rd_issue_block,
  input  logic [1:0]  rd_issue_burst,
  input  logic [7:0]  rd_issue_id,
  input  logic        rd_issue_first,

  // aligned words and freed slots
  input  logic        pop,
  input  logic        slot_release,
  output logic        rb_slot_free,

  // slot table write
  output logic        table_write,
  output logic [4:0]  table_slot,
  output logic [21:0] table_block,
  output logic [7:0]  table_id,

  // return buffer write
  output logic        rb_wr_en,
  output logic [7:0]  rb_wr_addr,
  output logic        rb_wr_en_next,
  output logic [8:0]  wr_count,
  output logic        busy_next
);

  localparam int DEPTH = 16;

  logic        issue_q;
  logic [21:0] issue_block_q;
  logic [7:0]  issue_id_q;
  logic [1:0]  issue_burst_q;
  logic        issue_first_q;

  logic [5:0]  used_q;
  logic [5:0]  used_next;
  logic [4:0]  alloc_slot_q;

  logic [DEPTH-1:0][4:0] fifo_slot_q;
  logic [DEPTH-1:0][1:0] fifo_burst_q;
  logic [3:0]  fifo_head_q;
  logic [3:0]  fifo_tail_q;
  logic [4:0]  fifo_count_q;
  logic [4:0]  fifo_count_next;
  logic        fifo_push;
  logic        fifo_pop;
  logic        half_q;

  // register the RD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= rd_issue;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rd_issue) begin
      issue_block_q <= rd_issue_block;
      issue_id_q    <= rd_issue_id;
      issue_burst_q <= rd_issue_burst;
      issue_first_q <= rd_issue_first;
    end
  end

  // count slots from the RD on the pins
  assign used_next = used_q + 6'(rd_issue && rd_issue_first) - 6'(slot_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q       <= '0;
      rb_slot_free <= 1'b0;
      alloc_slot_q <= '0;
    end else begin
      used_q       <= used_next;
      rb_slot_free <= used_next != 6'd32;
      if (issue_q && issue_first_q) begin
        alloc_slot_q <= alloc_slot_q + 5'd1;
      end
    end
  end

  // take the next slot at the first burst
  assign table_write = issue_q && issue_first_q;
  assign table_slot  = issue_first_q ? alloc_slot_q : alloc_slot_q - 5'd1;
  assign table_block = issue_block_q;
  assign table_id    = issue_id_q;

  // issued-burst FIFO
  assign fifo_push       = issue_q && fifo_count_q != 5'(DEPTH);
  assign rb_wr_en_next   = pop && fifo_count_q != 5'd0;
  assign fifo_pop        = rb_wr_en_next && half_q;
  assign fifo_count_next = fifo_count_q + 5'(fifo_push) - 5'(fifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
      half_q       <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_next;
      if (fifo_push) begin
        fifo_tail_q <= fifo_tail_q + 4'd1;
      end
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q + 4'd1;
      end
      if (rb_wr_en_next) begin
        half_q <= !half_q;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk_gated) begin
      if (fifo_push && fifo_tail_q == 4'(entry)) begin
        fifo_slot_q[entry]  <= table_slot;
        fifo_burst_q[entry] <= issue_burst_q;
      end
    end
  end

  // place the aligned word at its slot, burst and half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_wr_en <= 1'b0;
      wr_count <= '0;
    end else begin
      rb_wr_en <= rb_wr_en_next;
      if (rb_wr_en) begin
        wr_count <= wr_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    rb_wr_addr <= {fifo_slot_q[fifo_head_q], fifo_burst_q[fifo_head_q], half_q};
  end

  // keep the gate open while a burst is coming or owed or a word is being written
  assign busy_next = rd_issue_next || rd_issue || fifo_count_next != 5'd0 || rb_wr_en_next;

endmodule
