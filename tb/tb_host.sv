// Host request, write-data and read-data driver
`timescale 1ns/1ps
module tb_host (
  input  logic        core_clk,
  input  logic        rst_core_n,

  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic        host_req_write,
  output logic [21:0] host_req_addr,
  output logic [7:0]  host_req_id,
  output logic [7:0]  host_req_crc,

  output logic        host_wr_valid,
  input  logic        host_wr_ready,
  output logic [63:0] host_wr_data,
  output logic        host_wr_last,

  input  logic        host_rd_valid,
  output logic        host_rd_ready
);
  import tb_dmc_pkg::*;

  typedef struct {
    logic        write;
    logic [21:0] addr;
    logic [7:0]  id;
    logic [7:0]  crc;
    bit          host_write;
    bit          released;
  } request_t;

  // set by the test
  bit early_data = 1'b0;
  int request_gap_percent = 0;
  int write_gap_percent = 0;
  bit request_pause = 1'b0;
  bit write_hold = 1'b0;
  int read_ready_percent = 100;
  bit read_hold = 1'b0;

  request_t    requests[$];
  logic [63:0] words[$];
  bit          lasts[$];
  int          words_released = 0;
  bit          request_presenting = 1'b0;
  bit          request_taken = 1'b0;
  bit          word_presenting = 1'b0;
  bit          word_taken = 1'b0;
  int          requests_accepted = 0;
  int          words_accepted = 0;
  logic [31:0] random_state = 32'h1;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_seed(seed, 7);
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_addr = '0;
    host_req_id = '0;
    host_req_crc = '0;
    host_wr_valid = 1'b0;
    host_wr_data = '0;
    host_wr_last = 1'b0;
    host_rd_ready = 1'b0;
  end

  // test interface
  function automatic void push_request(bit write, logic [21:0] addr, logic [7:0] id, int corrupt_field, int corrupt_bit);
    request_t request;
    request.host_write = write;
    request.write = write;
    request.addr = addr;
    request.id = id;
    request.crc = request_crc(write, id, addr);
    request.released = 1'b0;
    case (corrupt_field)
      1: request.write = ~write;
      2: request.id[corrupt_bit] = ~id[corrupt_bit];
      3: request.addr[corrupt_bit] = ~addr[corrupt_bit];
      4: request.crc[corrupt_bit] = ~request.crc[corrupt_bit];
      default: ;
    endcase
    requests.push_back(request);
  endfunction

  function automatic void push_words(logic [511:0] data, int last_position);
    for (int i = 0; i < 8; i++) begin
      words.push_back(data[64 * i +: 64]);
      lasts.push_back(i == last_position);
    end
  endfunction

  function automatic int requests_waiting();
    return requests.size();
  endfunction

  function automatic int words_waiting();
    return words.size();
  endfunction

  function automatic void flush();
    requests.delete();
    words.delete();
    lasts.delete();
    words_released = 0;
    request_presenting = 1'b0;
    request_taken = 1'b0;
    word_presenting = 1'b0;
    word_taken = 1'b0;
    host_req_valid = 1'b0;
    host_wr_valid = 1'b0;
  endfunction

  // handshakes at the clock edge
  always @(posedge core_clk) begin
    if (host_req_valid && host_req_ready && request_presenting) begin
      request_taken = 1'b1;
      requests_accepted++;
      if (!requests[0].released && requests[0].host_write) begin
        words_released += 8;
        requests[0].released = 1'b1;
      end
    end
    if (host_wr_valid && host_wr_ready && word_presenting) begin
      word_taken = 1'b1;
      words_accepted++;
    end
  end

  // drive between edges
  always @(negedge core_clk) begin
    if (request_taken) begin
      void'(requests.pop_front());
      request_taken = 1'b0;
      request_presenting = 1'b0;
    end
    if (!request_presenting && requests.size() != 0 && !request_pause && !random_percent(random_state, request_gap_percent)) begin
      request_presenting = 1'b1;
      if (early_data && requests[0].host_write && !requests[0].released) begin
        words_released += 8;
        requests[0].released = 1'b1;
      end
    end
    if (request_presenting) begin
      host_req_valid = 1'b1;
      host_req_write = requests[0].write;
      host_req_addr = requests[0].addr;
      host_req_id = requests[0].id;
      host_req_crc = requests[0].crc;
    end else begin
      logic [31:0] junk;
      junk = random_next(random_state);
      host_req_valid = 1'b0;
      host_req_write = junk[0];
      host_req_addr = junk[22:1];
      host_req_id = junk[30:23];
      host_req_crc = 8'(random_next(random_state));
    end

    if (word_taken) begin
      void'(words.pop_front());
      void'(lasts.pop_front());
      words_released--;
      word_taken = 1'b0;
      word_presenting = 1'b0;
    end
    if (!word_presenting && words.size() != 0 && words_released > 0 && !write_hold &&
        !random_percent(random_state, write_gap_percent))
      word_presenting = 1'b1;
    if (word_presenting) begin
      host_wr_valid = 1'b1;
      host_wr_data = words[0];
      host_wr_last = lasts[0];
    end else begin
      host_wr_valid = 1'b0;
      host_wr_data = random_word(random_state);
      host_wr_last = random_next(random_state) >= 32'h8000_0000;
    end

    if (read_hold)
      host_rd_ready = 1'b0;
    else
      host_rd_ready = random_percent(random_state, read_ready_percent);
  end

endmodule
