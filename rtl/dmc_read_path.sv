// Read path
module dmc_read_path (
  input  logic             clk,
  input  logic             clk_gated_read,
  input  logic             clk_gated_host,
  input  logic             rst_n,
  input  logic             started,

  // lane elastic buffers
  input  logic [3:0]       wr_ptr_gray0,
  input  logic [3:0]       wr_ptr_gray1,
  input  logic [3:0]       wr_ptr_gray2,
  input  logic [7:0][31:0] ebuf_data0,
  input  logic [7:0][31:0] ebuf_data1,
  input  logic [7:0][31:0] ebuf_data2,
  input  logic             overflow_toggle0,
  input  logic             overflow_toggle1,
  input  logic             overflow_toggle2,
  output logic [3:0]       rd_ptr_gray0,
  output logic [3:0]       rd_ptr_gray1,
  output logic [3:0]       rd_ptr_gray2,

  // RD on the pins
  input  logic             rd_issue_next,
  input  logic             rd_issue,
  input  logic [21:0]      rd_issue_block,
  input  logic [1:0]       rd_issue_burst,
  input  logic [7:0]       rd_issue_id,
  input  logic             rd_issue_first,

  // host read data
  output logic             host_rd_valid,
  input  logic             host_rd_ready,
  output logic [63:0]      host_rd_data,
  output logic [7:0]       host_rd_id,
  output logic             host_rd_last,
  output logic [1:0]       host_rd_status,

  output logic             rb_slot_free,
  output logic             ecc_corr_word,
  output logic             ecc_uncorr_word,
  output logic             lane_ovf,
  output logic             cg_en_read,
  output logic             cg_en_host
);

  logic [2:0][3:0]  rd_ptr_gray;
  logic             pop;
  logic [2:0][31:0] word_q;
  logic             overflow_seen;

  logic             slot_release;
  logic             table_write;
  logic [4:0]       table_slot;
  logic [21:0]      table_block;
  logic [7:0]       table_id;
  logic [4:0]       block_slot;
  logic [21:0]      block;
  logic [4:0]       id_slot;
  logic [7:0]       id;

  logic             rb_wr_en;
  logic [7:0]       rb_wr_addr;
  logic             rb_wr_en_next;
  logic [8:0]       wr_count;
  logic             rb_rd_en;
  logic [7:0]       rb_rd_addr;
  logic [2:0][31:0] rb_rd_data;
  logic [2:0][31:0] rd_capture_q;

  logic             read_busy_next;
  logic             host_busy_next;

  // lane pointers and alignment
  dmc_read_align u_align (
    .clk             (clk),
    .clk_gated       (clk_gated_read),
    .rst_n           (rst_n),
    .started         (started),
    .wr_ptr_gray     ({wr_ptr_gray2, wr_ptr_gray1, wr_ptr_gray0}),
    .ebuf_data       ({ebuf_data2, ebuf_data1, ebuf_data0}),
    .overflow_toggle ({overflow_toggle2, overflow_toggle1, overflow_toggle0}),
    .rd_ptr_gray     (rd_ptr_gray),
    .pop             (pop),
    .word_q          (word_q),
    .lane_ovf        (lane_ovf),
    .overflow_seen   (overflow_seen)
  );

  assign rd_ptr_gray0 = rd_ptr_gray[0];
  assign rd_ptr_gray1 = rd_ptr_gray[1];
  assign rd_ptr_gray2 = rd_ptr_gray[2];

  // issued bursts and slot allocation
  dmc_read_issue u_issue (
    .clk            (clk),
    .clk_gated      (clk_gated_read),
    .rst_n          (rst_n),
    .rd_issue_next  (rd_issue_next),
    .rd_issue       (rd_issue),
    .rd_issue_block (rd_issue_block),
    .rd_issue_burst (rd_issue_burst),
    .rd_issue_id    (rd_issue_id),
    .rd_issue_first (rd_issue_first),
    .pop            (pop),
    .slot_release   (slot_release),
    .rb_slot_free   (rb_slot_free),
    .table_write    (table_write),
    .table_slot     (table_slot),
    .table_block    (table_block),
    .table_id       (table_id),
    .rb_wr_en       (rb_wr_en),
    .rb_wr_addr     (rb_wr_addr),
    .rb_wr_en_next  (rb_wr_en_next),
    .wr_count       (wr_count),
    .busy_next      (read_busy_next)
  );

  dmc_read_slot_table u_slot_table (
    .clk_gated   (clk_gated_read),
    .write       (table_write),
    .write_slot  (table_slot),
    .write_block (table_block),
    .write_id    (table_id),
    .block_slot  (block_slot),
    .block       (block),
    .id_slot     (id_slot),
    .id          (id)
  );

  // Return buffer, one macro for each byte lane. Both macro ports run on the
  // host clock, whose enable also covers the write cycles.
  dmc_sram_256x32 u_rb0 (
    .clk     (clk_gated_host),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (word_q[0]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[0])
  );

  dmc_sram_256x32 u_rb1 (
    .clk     (clk_gated_host),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (word_q[1]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[1])
  );

  dmc_sram_256x32 u_rb2 (
    .clk     (clk_gated_host),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (word_q[2]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[2])
  );

  // capture beside the read pins
  always_ff @(posedge clk_gated_host) begin
    rd_capture_q <= rb_rd_data;
  end

  // check, correct and return to the host
  dmc_read_return u_return (
    .clk             (clk),
    .clk_gated       (clk_gated_host),
    .rst_n           (rst_n),
    .wr_count        (wr_count),
    .rb_wr_en        (rb_wr_en),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rd_capture      (rd_capture_q),
    .block_slot      (block_slot),
    .block           (block),
    .id_slot         (id_slot),
    .id              (id),
    .overflow_seen   (overflow_seen),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_data    (host_rd_data),
    .host_rd_id      (host_rd_id),
    .host_rd_last    (host_rd_last),
    .host_rd_status  (host_rd_status),
    .slot_release    (slot_release),
    .ecc_corr_word   (ecc_corr_word),
    .ecc_uncorr_word (ecc_uncorr_word),
    .busy_next       (host_busy_next)
  );

  // Enable the clocks one cycle ahead. The host gate stays open in reset, so that the host
  // registers behind it are cleared even where the reset never falls (a simulation from a random
  // start).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en_read <= 1'b0;
      cg_en_host <= 1'b1;
    end else begin
      cg_en_read <= read_busy_next;
      cg_en_host <= host_busy_next || rb_wr_en_next;
    end
  end

endmodule
