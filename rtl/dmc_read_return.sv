// Host read return
module dmc_read_return (
  input  logic             clk,
  input  logic             clk_gated,
  input  logic             rst_n,

  // return buffer fill and read port
  input  logic [8:0]       wr_count,
  input  logic             rb_wr_en,
  output logic             rb_rd_en,
  output logic [7:0]       rb_rd_addr,
  input  logic [2:0][31:0] rd_capture,

  // slot table read ports
  output logic [4:0]       block_slot,
  input  logic [21:0]      block,
  output logic [4:0]       id_slot,
  input  logic [7:0]       id,

  input  logic             overflow_seen,

  // host read data
  output logic             host_rd_valid,
  input  logic             host_rd_ready,
  output logic [63:0]      host_rd_data,
  output logic [7:0]       host_rd_id,
  output logic             host_rd_last,
  output logic [1:0]       host_rd_status,

  output logic             slot_release,
  output logic             ecc_corr_word,
  output logic             ecc_uncorr_word,
  output logic             busy_next
);

  // Every word in flight has a place in the output queue, because the read
  // pipeline in front of it does not stall.
  localparam int QUEUE = 5;
  localparam int SKID  = QUEUE - 1;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  id;
    logic        last;
    logic [1:0]  status;
  } host_word_t;

  logic [8:0]       rd_pos_q;
  logic [2:0]       inflight_q;
  logic             unread;
  logic             launch;
  logic             take;

  logic             m_valid_q;
  logic             b_valid_q;
  logic             c_valid_q;
  logic [7:0]       m_pos_q;
  logic [7:0]       b_pos_q;
  logic [7:0]       c_pos_q;

  logic [3:0][23:0] code;
  logic [3:0][7:0]  syndrome;
  logic [3:0][23:0] c_code_q;
  logic [3:0][7:0]  c_syndrome_q;

  logic [3:0][15:0] beat_data;
  logic [3:0][1:0]  beat_status;
  logic [1:0]       word_status;
  logic [1:0]       request_status_q;
  logic [1:0]       request_status;
  host_word_t       c_word;

  host_word_t [SKID-1:0] skid_q;
  logic [1:0]       skid_head_q;
  logic [1:0]       skid_tail_q;
  logic [2:0]       skid_count_q;
  logic [2:0]       skid_count_next;
  logic             head_free;
  logic             from_skid;
  logic             from_stage;
  logic             skid_push;
  logic             head_valid_next;

  function automatic logic [1:0] worse(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // Words are written in slot and word order, because slots are taken in the
  // order of the first bursts and every read issues its bursts in order. A
  // count of written words therefore tells which words can be read.
  assign unread     = rd_pos_q != wr_count;
  assign launch     = unread && inflight_q != 3'(QUEUE);
  assign rb_rd_en   = launch;
  assign rb_rd_addr = rd_pos_q[7:0];
  assign take       = host_rd_valid && host_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pos_q   <= '0;
      inflight_q <= '0;
      m_valid_q  <= 1'b0;
      b_valid_q  <= 1'b0;
      c_valid_q  <= 1'b0;
    end else begin
      if (launch) begin
        rd_pos_q <= rd_pos_q + 9'd1;
      end
      inflight_q <= inflight_q + 3'(launch) - 3'(take);
      m_valid_q  <= launch;
      b_valid_q  <= m_valid_q;
      c_valid_q  <= b_valid_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    m_pos_q <= rd_pos_q[7:0];
    b_pos_q <= m_pos_q;
    c_pos_q <= b_pos_q;
  end

  // syndromes against the issued address
  assign block_slot = b_pos_q[7:3];

  for (genvar beat = 0; beat < 4; beat++) begin : g_syndrome
    assign code[beat] = {rd_capture[2][8*beat +: 8],
                         rd_capture[1][8*beat +: 8],
                         rd_capture[0][8*beat +: 8]};

    dmc_secded_syndrome #(
      .POS (beat)
    ) u_syndrome (
      .code     (code[beat]),
      .addr     ({block, b_pos_q[2:1]}),
      .half     (b_pos_q[0]),
      .syndrome (syndrome[beat])
    );
  end

  always_ff @(posedge clk_gated) begin
    c_code_q     <= code;
    c_syndrome_q <= syndrome;
  end

  // correct the four beats
  for (genvar beat = 0; beat < 4; beat++) begin : g_correct
    dmc_secded_correct u_correct (
      .code     (c_code_q[beat]),
      .syndrome (c_syndrome_q[beat]),
      .data     (beat_data[beat]),
      .status   (beat_status[beat])
    );
  end

  // Mark every word uncorrectable once a lane has dropped a word, because the
  // lanes no longer line up and a shifted data byte can pass the check.
  assign word_status = overflow_seen ? dmc_pkg::STATUS_UNCORR
                     : worse(worse(beat_status[0], beat_status[1]),
                             worse(beat_status[2], beat_status[3]));

  // worst status over the request
  assign request_status = (c_pos_q[2:0] == 3'd0) ? word_status
                        : worse(request_status_q, word_status);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_status_q <= dmc_pkg::STATUS_OK;
    end else if (c_valid_q) begin
      request_status_q <= request_status;
    end
  end

  assign id_slot       = c_pos_q[7:3];
  assign c_word.data   = beat_data;
  assign c_word.id     = id;
  assign c_word.last   = c_pos_q[2:0] == 3'd7;
  assign c_word.status = c_word.last ? request_status : word_status;

  // output queue: the host registers and a skid buffer behind them
  assign head_free       = !host_rd_valid || host_rd_ready;
  assign from_skid       = head_free && skid_count_q != 3'd0;
  assign from_stage      = head_free && skid_count_q == 3'd0 && c_valid_q;
  assign skid_push       = c_valid_q && !from_stage;
  assign skid_count_next = skid_count_q + 3'(skid_push) - 3'(from_skid);
  assign head_valid_next = from_skid || from_stage || !head_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head_q   <= '0;
      skid_tail_q   <= '0;
      skid_count_q  <= '0;
      host_rd_valid <= 1'b0;
    end else begin
      skid_count_q  <= skid_count_next;
      host_rd_valid <= head_valid_next;
      if (skid_push) begin
        skid_tail_q <= skid_tail_q + 2'd1;
      end
      if (from_skid) begin
        skid_head_q <= skid_head_q + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    always_ff @(posedge clk_gated) begin
      if (skid_push && skid_tail_q == 2'(entry)) begin
        skid_q[entry] <= c_word;
      end
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      {host_rd_data, host_rd_id, host_rd_last, host_rd_status} <= '0;
    end else if (from_skid) begin
      {host_rd_data, host_rd_id, host_rd_last, host_rd_status} <= skid_q[skid_head_q];
    end else if (from_stage) begin
      {host_rd_data, host_rd_id, host_rd_last, host_rd_status} <= c_word;
    end else if (head_free) begin
      {host_rd_data, host_rd_id, host_rd_last, host_rd_status} <= '0;
    end
  end

  // events as each word leaves
  assign slot_release = take && host_rd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corr_word   <= 1'b0;
      ecc_uncorr_word <= 1'b0;
    end else begin
      ecc_corr_word   <= take && host_rd_status == dmc_pkg::STATUS_CORR;
      ecc_uncorr_word <= take && host_rd_status == dmc_pkg::STATUS_UNCORR;
    end
  end

  // keep the gate open while words wait or move
  assign busy_next = unread || rb_wr_en || launch || m_valid_q || b_valid_q || c_valid_q
                  || head_valid_next || skid_count_next != 3'd0;

endmodule
