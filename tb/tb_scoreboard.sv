// Host port scoreboard
`timescale 1ns/1ps
module tb_scoreboard (
  input  logic        core_clk,
  input  logic        rst_core_n,

  input  logic        host_req_valid,
  input  logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [21:0] host_req_addr,
  input  logic [7:0]  host_req_id,
  input  logic [7:0]  host_req_crc,

  input  logic        host_wr_valid,
  input  logic        host_wr_ready,
  input  logic [63:0] host_wr_data,
  input  logic        host_wr_last,

  input  logic        host_rd_valid,
  input  logic        host_rd_ready,
  input  logic [63:0] host_rd_data,
  input  logic [7:0]  host_rd_id,
  input  logic        host_rd_last,
  input  logic [1:0]  host_rd_status
);
  import tb_dmc_pkg::*;

  tb_ref_model u_model ();

  // set by the test
  bit      armed = 1'b0;
  bit      load_started = 1'b0;
  bit      latency_check = 1'b0;
  real     core_period_ns = 12.5;

  longint  cycle = 0;
  bit      reset_low_now = 1'b0;
  logic    ready_settled = 1'b0;
  bit      ready_settled_valid = 1'b0;
  bit      reset_low_before = 1'b0;
  bit      in_response = 1'b0;
  int      response_serial = 0;
  int      response_word = 0;
  bit      holding = 1'b0;
  logic [63:0] held_data = '0;
  logic [7:0]  held_id = '0;
  logic        held_last = 1'b0;
  logic [1:0]  held_status = '0;
  int      wr_ready_low = 0;
  bit      wr_ready_reported = 1'b0;

  // lane time of each read request, and latency checks that wait for it
  realtime lane_done[int];
  realtime latency_waiting[int];
  real     latency_worst = 0.0;
  int      latency_checked = 0;

  // figures
  int      words_checked = 0;
  int      data_checked = 0;
  int      statuses_checked = 0;
  int      words_corrected = 0;
  int      words_uncorrectable = 0;
  longint  last_word_cycle[$];
  int      id_responses[256] = '{default: 0};

  function automatic void core_reset();
    u_model.reset_epoch();
    in_response = 1'b0;
    holding = 1'b0;
    load_started = 1'b0;
    wr_ready_low = 0;
    lane_done.delete();
    latency_waiting.delete();
  endfunction

  function automatic void clear_word_cycles();
    last_word_cycle.delete();
  endfunction

  function automatic longint word_cycle(int index);
    return last_word_cycle[index];
  endfunction

  function automatic int word_cycles();
    return last_word_cycle.size();
  endfunction

  function automatic void latency_evaluate(int group, realtime taken);
    real latency;
    latency = (taken - lane_done[group]) / core_period_ns;
    latency_checked++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > 12.0 + 0.001)
      bench_error($sformatf("read return took %0.2f core cycles from the last lane word to the last host word", latency));
  endfunction

  function automatic void group_done(int group, realtime last_sample);
    if (!latency_check) begin
      latency_waiting.delete(group);
      return;
    end
    lane_done[group] = last_sample;
    if (latency_waiting.exists(group)) begin
      latency_evaluate(group, latency_waiting[group]);
      latency_waiting.delete(group);
      lane_done.delete(group);
    end
  endfunction

  // one read word taken by the host
  function automatic void read_word(logic [63:0] data, logic [7:0] id, logic last, logic [1:0] status);
    bit data_known;
    bit status_known;
    logic [63:0] data_expected;
    logic [1:0] status_expected;
    int group;

    if (status == 2'd3)
      bench_error("host_rd_status 3");
    if (!in_response) begin
      response_serial = u_model.response_next();
      if (response_serial < 0) begin
        bench_error($sformatf("read word with ID %0d and no read issued", id));
        return;
      end
      in_response = 1'b1;
      response_word = 0;
    end
    words_checked++;

    if (id !== u_model.response_id(response_serial))
      bench_error($sformatf("read word %0d has ID %0d, expected ID %0d (reads return in the order of their first bursts)",
                            response_word, id, u_model.response_id(response_serial)));
    if (last !== (response_word == 7))
      bench_error($sformatf("host_rd_last %b on word %0d", last, response_word));
    u_model.expected_word(response_serial, response_word, data_known, data_expected, status_known, status_expected);
    if (status_known) begin
      statuses_checked++;
      if (status !== status_expected)
        bench_error($sformatf("read word %0d ID %0d status %0d, expected %0d", response_word, id, status, status_expected));
    end
    if (data_known) begin
      data_checked++;
      if (data !== data_expected)
        bench_error($sformatf("read word %0d ID %0d data 0x%016h, expected 0x%016h", response_word, id, data, data_expected));
    end
    u_model.word_returned(status);
    if (status == ST_CORR)
      words_corrected++;
    if (status == ST_UNCORR)
      words_uncorrectable++;

    if (response_word == 7) begin
      group = u_model.response_group(response_serial);
      last_word_cycle.push_back(cycle);
      if (last_word_cycle.size() > 512)
        void'(last_word_cycle.pop_front());
      id_responses[id]++;
      if (latency_check) begin
        if (lane_done.exists(group)) begin
          latency_evaluate(group, $realtime);
          lane_done.delete(group);
        end else begin
          latency_waiting[group] = $realtime;
        end
      end else if (lane_done.exists(group)) begin
        lane_done.delete(group);
      end
      u_model.response_done(response_serial);
      in_response = 1'b0;
    end else begin
      response_word++;
    end
  endfunction

  // ready a quarter period after the edge, before the host drives new inputs
  always @(posedge core_clk) begin
    ready_settled_valid = 1'b0;
    #(core_period_ns / 4.0);
    ready_settled = host_req_ready;
    ready_settled_valid = rst_core_n && reset_low_now == 1'b0;
  end

  always @(posedge core_clk) begin
    int owed;
    cycle++;
    reset_low_before = reset_low_now;
    reset_low_now = !rst_core_n;
    if (armed) begin
      if (!rst_core_n) begin
        if (reset_low_before && (host_req_ready !== 1'b0 || host_wr_ready !== 1'b0 || host_rd_valid !== 1'b0))
          bench_error("host valid or ready not 0 during rst_core_n");
        in_response = 1'b0;
        holding = 1'b0;
      end else begin

        // request port rules
        // The request inputs move between edges, so a ready that moves there depends on them.
        if (ready_settled_valid && host_req_ready !== ready_settled)
          bench_error("host_req_ready changed between clock edges, after the request inputs moved");
        if (host_req_ready === 1'b1) begin
          if (!load_started)
            bench_error("host_req_ready before software finished initialization");
          if (u_model.fatal && cycle >= u_model.fatal_cycle + 2)
            bench_error($sformatf("host_req_ready %0d cycles after a CRC failure", cycle - u_model.fatal_cycle));
        end

        // write-data port rules
        owed = u_model.words_owed();
        if (host_wr_ready === 1'b1 && owed == 0)
          bench_error("host_wr_ready with no write-data word owed");
        if (owed > 0 && host_wr_ready !== 1'b1)
          wr_ready_low++;
        else
          wr_ready_low = 0;
        if (wr_ready_low >= 3 && !wr_ready_reported) begin
          bench_error("host_wr_ready 0 for three cycles while write-data words are owed");
          wr_ready_reported = 1'b1;
        end
        if (host_wr_valid && host_wr_ready)
          u_model.write_word(host_wr_data, host_wr_last, cycle);
        if (host_req_valid && host_req_ready)
          u_model.request(host_req_write, host_req_addr, host_req_id, host_req_crc, cycle);

        // read-data port rules
        if (host_rd_valid !== 1'b1) begin
          if (host_rd_data !== '0 || host_rd_id !== '0 || host_rd_last !== 1'b0 || host_rd_status !== '0)
            bench_error("read data, ID, last or status not 0 while host_rd_valid is 0");
          if (holding)
            bench_error("host_rd_valid fell before the word was taken");
          holding = 1'b0;
        end else begin
          if (holding && (host_rd_data !== held_data || host_rd_id !== held_id || host_rd_last !== held_last ||
                          host_rd_status !== held_status))
            bench_error("read word changed while host_rd_ready was 0");
          if (host_rd_ready) begin
            read_word(host_rd_data, host_rd_id, host_rd_last, host_rd_status);
            holding = 1'b0;
          end else begin
            holding = 1'b1;
            held_data = host_rd_data;
            held_id = host_rd_id;
            held_last = host_rd_last;
            held_status = host_rd_status;
          end
        end
      end
    end
  end

endmodule
