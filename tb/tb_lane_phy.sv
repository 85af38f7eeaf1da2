// Read lane of the PHY model
`timescale 1ns/1ps
module tb_lane_phy #(
  parameter int LANE = 0
) (
  input  logic        wake,
  output logic        lane_clk,
  output logic [31:0] lane_data,
  output logic        lane_valid
);
  import tb_dmc_pkg::*;

  typedef struct {
    logic [31:0] word;
    realtime     ready;
    int          read_serial;
    int          word_index;
  } lane_word_t;

  typedef struct {
    int      read_serial;
    int      word_index;
    realtime sampled;
  } lane_sample_t;

  // set by the device model
  real period_ns = 12.45;
  int  preamble_max = 2;

  lane_word_t   pending[$];
  lane_sample_t samples[$];
  logic [31:0]  random_state = 32'h1;
  realtime      last_rise = -100.0;
  int           rising_edges = 0;
  int           stops = 0;
  bit           running = 1'b0;
  int           reads_in_flight = 0;

  function automatic void push_word(logic [31:0] word, realtime ready, int read_serial, int word_index);
    lane_word_t entry;
    entry.word = word;
    entry.ready = ready;
    entry.read_serial = read_serial;
    entry.word_index = word_index;
    pending.push_back(entry);
  endfunction

  function automatic bit pop_sample(output int read_serial, output int word_index, output realtime sampled);
    lane_sample_t sample;
    if (samples.size() == 0)
      return 1'b0;
    sample = samples.pop_front();
    read_serial = sample.read_serial;
    word_index = sample.word_index;
    sampled = sample.sampled;
    return 1'b1;
  endfunction

  // words that belong to no read, as a faulty PHY would deliver them
  function automatic void push_spurious(int count, realtime ready);
    for (int i = 0; i < count; i++)
      push_word(random_next(random_state), ready, -1, 0);
  endfunction

  function automatic void read_issued();
    reads_in_flight++;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !running;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_seed(seed, 100 + LANE);
  end

  // lane clock runs only while words are due
  initial begin
    lane_word_t current;
    bit         have_word;
    int         preamble;
    realtime    start;

    lane_clk = 1'b0;
    lane_data = '0;
    lane_valid = 1'b0;
    forever begin
      while (pending.size() == 0)
        @(wake);

      // restart with a short preamble, never faster than one period
      preamble = random_range(random_state, 0, preamble_max);
      start = pending[0].ready - (real'(preamble) + 0.5) * period_ns;
      if (start < last_rise + period_ns / 2.0)
        start = last_rise + period_ns / 2.0;
      if (start > $realtime)
        #(start - $realtime);
      running = 1'b1;

      forever begin
        // drive the word for the coming rising edge
        lane_clk = 1'b0;
        have_word = 1'b0;
        if (pending.size() != 0 && pending[0].ready <= $realtime + period_ns / 2.0 + 0.001) begin
          current = pending.pop_front();
          have_word = 1'b1;
          lane_data = current.word;
          lane_valid = 1'b1;
        end else begin
          lane_data = random_next(random_state);
          lane_valid = 1'b0;
        end
        #(period_ns / 2.0);

        lane_clk = 1'b1;
        last_rise = $realtime;
        rising_edges++;
        if (have_word) begin
          samples.push_back('{current.read_serial, current.word_index, $realtime});
          if (current.word_index == 1)
            reads_in_flight--;
        end

        // stop right after the last data edge of the last read in flight
        if (have_word && pending.size() == 0 && reads_in_flight == 0)
          break;
        #(period_ns / 2.0);
      end
      running = 1'b0;
      stops++;
      #(1.0);
      lane_valid = 1'b0;
      lane_data = '0;
    end
  end

endmodule
