// DDR2 device and PHY model
`timescale 1ns/1ps
module tb_ddr2_model (
  input  logic        core_clk,
  input  logic        rst_core_n,

  input  logic [1:0]  phy_cke,
  input  logic [1:0]  phy_cs_n,
  input  logic [1:0]  phy_ras_n,
  input  logic [1:0]  phy_cas_n,
  input  logic [1:0]  phy_we_n,
  input  logic [1:0]  phy_odt,
  input  logic [5:0]  phy_ba,
  input  logic [27:0] phy_addr,
  input  logic [1:0]  phy_cmd_par,
  input  logic        phy_wr_en,
  input  logic [95:0] phy_wr_data,
  input  logic [11:0] phy_wr_par,

  output logic        lane_clk0,
  output logic        lane_clk1,
  output logic        lane_clk2,
  output logic [31:0] lane0_data,
  output logic        lane0_valid,
  output logic [31:0] lane1_data,
  output logic        lane1_valid,
  output logic [31:0] lane2_data,
  output logic        lane2_valid
);
  import tb_dmc_pkg::*;

  localparam longint LONG_AGO = -100000;

  // read lanes, woken when words are handed to them
  logic lane_wake = 1'b0;

  tb_lane_phy #(.LANE(0)) u_lane0 (.wake(lane_wake), .lane_clk(lane_clk0), .lane_data(lane0_data), .lane_valid(lane0_valid));
  tb_lane_phy #(.LANE(1)) u_lane1 (.wake(lane_wake), .lane_clk(lane_clk1), .lane_data(lane1_data), .lane_valid(lane1_valid));
  tb_lane_phy #(.LANE(2)) u_lane2 (.wake(lane_wake), .lane_clk(lane_clk2), .lane_data(lane2_data), .lane_valid(lane2_valid));

  typedef struct {
    dram_op_t op;
    int       bank;
    int       addr;
  } command_t;

  typedef struct {
    longint due;
    int     half;
    int     bank;
    int     row_physical;
    int     column_physical;
    int     row_true;
    int     column_true;
    logic [21:0] block;
    int     group;
  } write_beats_t;

  typedef struct {
    int      serial;
    longint  cycle;
    realtime issued;
    longint  evaluate;
    int      bank;
    int      row_physical;
    int      column_physical;
    int      group;
    bit      stale;
    int      samples;
    realtime word_time[2][3];
  } read_t;

  // set by the test
  timing_t timing;
  bit      armed = 1'b0;
  bit      scheduler_mode = 1'b0;
  bit      idle_window = 1'b0;
  real     core_period_ns = 12.5;
  int      read_latency = 10;
  real     lane_offset_ns[3] = '{0.0, 0.0, 0.0};
  command_t command_expected[$];
  bit       log_commands = 1'b0;
  command_record_t command_log[$];

  // PREs that met t_ras exactly, and the shortest ACT to PRE in each bank
  int       pre_at_bound[8] = '{default: 0};
  longint   pre_gap_least[8] = '{default: 64'd1 << 40};

  // fault expectations set by the test before it arms FAULT
  int          row_fault_bit = -1;
  int          column_fault_bit = -1;
  logic [21:0] data_fault_block = '0;
  logic [23:0] data_fault_bits = '0;
  int          faults_applied = 0;

  // device state
  longint cycle = 0;
  bit     cke_previous = 1'b0;
  int     init_step = 0;
  bit     device_ready = 1'b0;
  logic [13:0] mode_register[4] = '{default: '0};
  bit     bank_open[8] = '{default: 1'b0};
  int     bank_row[8] = '{default: 0};
  int     bank_row_fault[8] = '{default: 0};
  longint last_act[8] = '{default: LONG_AGO};
  longint last_pre[8] = '{default: LONG_AGO};
  longint last_rd_bank[8] = '{default: LONG_AGO};
  longint last_wr_bank[8] = '{default: LONG_AGO};
  longint last_rd = LONG_AGO;
  longint last_wr = LONG_AGO;
  longint last_ref = LONG_AGO;
  longint last_mrs = LONG_AGO;
  longint last_prea = LONG_AGO;
  longint act_history[$];
  bit     first_act_needs_prea = 1'b0;
  bit     prea_needs_ref = 1'b0;
  logic [23:0] memory[logic [26:0]];

  // write data and termination
  write_beats_t write_expected[$];
  longint       odt_start[$];
  longint       odt_end[$];

  // reads in flight and bursts of the request in progress
  read_t        reads[int];
  int           read_serial = 0;
  int           read_evaluate[$];
  bit           group_active = 1'b0;
  bit           group_write = 1'b0;
  logic [21:0]  group_block = '0;
  int           group_bank = 0;
  logic [3:0]   group_bursts = '0;
  int           group_serial = 0;
  int           group_reads_done[int];
  realtime      group_last_sample[int];
  group_event_t group_events[$];
  group_done_t  groups_done[$];
  write_seen_t  writes_seen[$];
  int           group_next_burst = 0;

  // refresh interval
  longint refresh_origin = 0;
  int     refresh_count = 0;
  longint refresh_deviation_low = 0;
  longint refresh_deviation_high = 0;
  bit     refresh_late_reported = 1'b0;
  int     refresh_first_limit = 0;
  longint ref_cycles[$];
  longint release_cycle = LONG_AGO;
  bit     reset_previous = 1'b0;
  bit     reset_low_before = 1'b0;

  // figures
  int     command_count[dram_op_t];
  int     recheck_expected = 0;
  int     unwritten_reads = 0;
  int     write_syndrome_checks = 0;

  initial begin
    timing = timing_default();
  end

  // test interface
  function automatic void expect_command(dram_op_t op, int bank, int addr);
    command_t command;
    command.op = op;
    command.bank = bank;
    command.addr = addr;
    command_expected.push_back(command);
  endfunction

  function automatic bit commands_done();
    return command_expected.size() == 0;
  endfunction

  function automatic logic [23:0] data_fault_bits_for(bit double, int data_bit);
    /* verilator no_inline_task */
    if (double)
      return (24'h1 << data_bit) | (24'h1 << ((data_bit + 1) % 24));
    return 24'h1 << data_bit;
  endfunction

  function automatic void inject_lane_words(int count);
    u_lane0.push_spurious(count, $realtime);
    lane_wake = ~lane_wake;
  endfunction

  function automatic void drop_events();
    group_events.delete();
    groups_done.delete();
    writes_seen.delete();
  endfunction

  function automatic void clear_commands();
    command_expected.delete();
  endfunction

  function automatic int refs_between(longint first, longint last);
    int count;
    count = 0;
    foreach (ref_cycles[i])
      if (ref_cycles[i] >= first && ref_cycles[i] <= last)
        count++;
    return count;
  endfunction

  function automatic longint last_ref_cycle();
    return last_ref;
  endfunction

  function automatic void start_scheduler(longint load_cycle, bit lenient);
    scheduler_mode = 1'b1;
    first_act_needs_prea = 1'b1;
    prea_needs_ref = 1'b0;
    refresh_origin = load_cycle;
    refresh_count = 0;
    refresh_late_reported = 1'b0;
    refresh_first_limit = lenient ? 4095 + 32 + 40 : 32 + 40;
  endfunction

  function automatic void clear_pre_record();
    pre_at_bound = '{default: 0};
    pre_gap_least = '{default: 64'd1 << 40};
  endfunction

  function automatic void set_timing(timing_t value);
    timing = value;
  endfunction

  function automatic bit pop_group_event(output group_event_t entry);
    if (group_events.size() == 0)
      return 1'b0;
    entry = group_events.pop_front();
    return 1'b1;
  endfunction

  function automatic bit pop_write_seen(output write_seen_t entry);
    if (writes_seen.size() == 0)
      return 1'b0;
    entry = writes_seen.pop_front();
    return 1'b1;
  endfunction

  function automatic bit pop_group_done(output group_done_t entry);
    if (groups_done.size() == 0)
      return 1'b0;
    entry = groups_done.pop_front();
    return 1'b1;
  endfunction

  function automatic bit lanes_idle();
    return u_lane0.idle() && u_lane1.idle() && u_lane2.idle() && read_evaluate.size() == 0;
  endfunction

  function automatic void set_lanes(real period0, real period1, real period2, int preamble_max);
    u_lane0.period_ns = period0;
    u_lane1.period_ns = period1;
    u_lane2.period_ns = period2;
    u_lane0.preamble_max = preamble_max;
    u_lane1.preamble_max = preamble_max;
    u_lane2.preamble_max = preamble_max;
  endfunction

  function automatic int lane_stops();
    return u_lane0.stops + u_lane1.stops + u_lane2.stops;
  endfunction

  function automatic string op_name(dram_op_t op);
    /* verilator no_inline_task */
    case (op)
      DRAM_ACT:    return "ACT";
      DRAM_RD:     return "RD";
      DRAM_WR:     return "WR";
      DRAM_PRE:    return "PRE";
      DRAM_PREA:   return "PRE all";
      DRAM_REF:    return "REF";
      DRAM_MRS:    return "MRS";
      DRAM_CKE_HI: return "CKE high";
      DRAM_CKE_LO: return "CKE low";
      default:     return "none";
    endcase
  endfunction

  // beat order of a sequential BL8 burst from its start column
  function automatic int burst_column(int column, int beat);
    /* verilator no_inline_task */
    int start;
    start = column & 7;
    return (column & ~7) | ((start & 4) ^ (beat & 4)) | (((start & 3) + (beat & 3)) & 3);
  endfunction

  function automatic logic [26:0] beat_key(int row, int bank, int column);
    /* verilator no_inline_task */
    return {14'(row), 3'(bank), 10'(column)};
  endfunction

  // content of a cell never written since CKE last rose
  function automatic logic [23:0] unwritten_beat(logic [26:0] key);
    /* verilator no_inline_task */
    logic [31:0] state;
    logic [15:0] data;
    state = 32'(key) ^ 32'h5A5A_1234;
    void'(random_next(state));
    data = random_next(state);
    if (REF_ECC_KNOWN)
      return {ecc_check_bits(data, key), data};
    return {8'(random_next(state)), data};
  endfunction

  function automatic void timing_bound(longint since, int bound, string rule);
    if (cycle - since < bound)
      bench_error($sformatf("DRAM: %s violated, %0d cycles against %0d", rule, cycle - since, bound));
  endfunction

  // initialization order after CKE rises
  function automatic void init_sequence(dram_op_t op, int bank, int addr);
    dram_op_t expected;
    if (device_ready) begin
      if (op == DRAM_MRS && bank == 0 && (addr[2:0] != 3'b011 || addr[3] != 1'b0))
        bench_error($sformatf("DRAM: MRS 0x%04h is not BL8 with sequential bursts", addr));
      return;
    end
    case (init_step)
      1, 6:    expected = DRAM_PREA;
      7, 8:    expected = DRAM_REF;
      default: expected = DRAM_MRS;
    endcase
    if (init_step == 0) begin
      bench_error($sformatf("DRAM: %s before CKE high", op_name(op)));
      return;
    end
    if (op != expected) begin
      bench_error($sformatf("DRAM: initialization step %0d expected %s, saw %s", init_step, op_name(expected), op_name(op)));
      return;
    end
    if (op == DRAM_MRS) begin
      case (init_step)
        2: if (bank != 2) bench_error("DRAM: initialization needs EMRS(2) after the first PRE all");
        3: if (bank != 3) bench_error("DRAM: initialization needs EMRS(3) after EMRS(2)");
        4: if (bank != 1 || addr[0] != 1'b0) bench_error("DRAM: initialization needs EMRS(1) with the DLL enabled");
        5: if (bank != 0 || addr[8] != 1'b1) bench_error("DRAM: initialization needs MRS with DLL reset");
        9: begin
          if (bank != 0 || addr[8] != 1'b0)
            bench_error("DRAM: initialization needs MRS without DLL reset after two REF");
          if (addr[2:0] != 3'b011 || addr[3] != 1'b0 || addr[6:4] != 3'd3)
            bench_error($sformatf("DRAM: MRS 0x%04h is not BL8, sequential, CL 3", addr));
        end
        default: ;
      endcase
    end
    init_step++;
    if (init_step == 10)
      device_ready = 1'b1;
  endfunction

  // refresh interval against the due points
  function automatic void refresh_seen();
    longint deviation;
    ref_cycles.push_back(cycle);
    if (ref_cycles.size() > 64)
      void'(ref_cycles.pop_front());
    if (!scheduler_mode)
      return;
    if (refresh_count == 0) begin
      if (cycle - refresh_origin > refresh_first_limit)
        bench_error($sformatf("DRAM: first REF %0d cycles after INIT_DONE", cycle - refresh_origin));
      refresh_origin = cycle;
      refresh_deviation_low = 0;
      refresh_deviation_high = 0;
    end else begin
      deviation = cycle - refresh_origin - longint'(refresh_count) * timing.t_refi;
      if (deviation < refresh_deviation_low)
        refresh_deviation_low = deviation;
      if (deviation > refresh_deviation_high)
        refresh_deviation_high = deviation;
      if (refresh_deviation_high - refresh_deviation_low > 32)
        bench_error($sformatf("DRAM: REF %0d is %0d cycles off the due points of interval %0d (more than 32)",
                              refresh_count, refresh_deviation_high - refresh_deviation_low, timing.t_refi));
    end
    refresh_count++;
    refresh_late_reported = 1'b0;
  endfunction

  function automatic void refresh_watch();
    longint limit;
    if (!scheduler_mode || refresh_late_reported)
      return;
    if (refresh_count == 0)
      limit = refresh_origin + refresh_first_limit;
    else
      limit = refresh_origin + longint'(refresh_count) * timing.t_refi + refresh_deviation_low + 32;
    if (cycle > limit) begin
      bench_error($sformatf("DRAM: REF %0d missing, %0d cycles past its latest time", refresh_count, cycle - limit));
      refresh_late_reported = 1'b1;
    end
  endfunction

  // bursts of one request stay together
  function automatic void burst_seen(bit write, int bank, int row_true, int column_true, bit misdirected);
    logic [21:0] block;
    int burst;
    group_event_t entry;
    block = {14'(row_true), 3'(bank), 5'(column_true >> 5)};
    burst = (column_true >> 3) & 3;
    if (burst != (group_active ? group_next_burst : 0))
      bench_error($sformatf("DRAM: burst %0d of block 0x%06h out of the order 0, 1, 2, 3", burst, block));
    group_next_burst = burst + 1;
    if (!group_active) begin
      group_active = 1'b1;
      group_write = write;
      group_block = block;
      group_bank = bank;
      group_bursts = 4'(1 << burst);
      group_serial++;
      entry.write = write;
      entry.start = 1'b1;
      entry.serial = group_serial;
      entry.block = block;
      entry.burst = burst;
      entry.misdirected = misdirected;
      entry.cycle = cycle;
      group_events.push_back(entry);
      if (!write)
        group_reads_done[group_serial] = 0;
    end else begin
      if (write != group_write || block != group_block)
        bench_error($sformatf("DRAM: %s to block 0x%06h falls between the bursts of block 0x%06h",
                              write ? "WR" : "RD", block, group_block));
      else if (group_bursts[burst])
        bench_error($sformatf("DRAM: burst %0d of block 0x%06h issued twice", burst, block));
      group_bursts[burst] = 1'b1;
      if (misdirected) begin
        entry.write = write;
        entry.start = 1'b0;
        entry.serial = group_serial;
        entry.block = group_block;
        entry.burst = burst;
        entry.misdirected = 1'b1;
        entry.cycle = cycle;
        group_events.push_back(entry);
      end
    end
    if (group_bursts == 4'hF)
      group_active = 1'b0;
  endfunction

  function automatic void group_interrupt(dram_op_t op, int bank);
    if (!group_active)
      return;
    if ((op == DRAM_ACT || op == DRAM_PRE) && bank != group_bank)
      return;
    bench_error($sformatf("DRAM: %s falls between the bursts of block 0x%06h", op_name(op), group_block));
  endfunction

  // read data onto the lanes
  function automatic void read_deliver(int serial);
    read_t read;
    logic [23:0] beats[8];
    logic [31:0] word;
    realtime ready;
    read = reads[serial];
    for (int i = 0; i < 8; i++) begin
      logic [26:0] key;
      key = beat_key(read.row_physical, read.bank, burst_column(read.column_physical, i));
      if (memory.exists(key)) begin
        beats[i] = memory[key];
      end else begin
        beats[i] = unwritten_beat(key);
        if (i == 0 && !read.stale)
          unwritten_reads++;
      end
    end
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 3; lane++) begin
        for (int k = 0; k < 4; k++)
          word[8 * k +: 8] = beats[4 * half + k][8 * lane +: 8];
        ready = read.issued + real'(read_latency + half) * core_period_ns + lane_offset_ns[lane];
        case (lane)
          0: u_lane0.push_word(word, ready, serial, half);
          1: u_lane1.push_word(word, ready, serial, half);
          default: u_lane2.push_word(word, ready, serial, half);
        endcase
      end
    end
  endfunction

  // lane words sampled by the block
  function automatic void lane_sample(int lane, int serial, int word_index, realtime sampled);
    realtime last;
    realtime earliest;
    realtime latest;
    read_t read;
    if (serial < 0)
      return;
    if (!reads.exists(serial)) begin
      bench_error($sformatf("DRAM: lane %0d word of unknown read %0d", lane, serial));
      return;
    end
    read = reads[serial];
    read.word_time[word_index][lane] = sampled;
    read.samples++;
    reads[serial] = read;
    if (read.samples < 6)
      return;

    // the PHY model keeps its own contract
    last = 0.0;
    for (int w = 0; w < 2; w++) begin
      earliest = read.word_time[w][0];
      latest = earliest;
      for (int l = 0; l < 3; l++) begin
        if (read.word_time[w][l] < earliest)
          earliest = read.word_time[w][l];
        if (read.word_time[w][l] > latest)
          latest = read.word_time[w][l];
      end
      if (latest - earliest > 2.0 * core_period_ns + 0.001)
        bench_error($sformatf("PHY model: lane skew %0.2f ns on read %0d", latest - earliest, serial));
      if (latest > last)
        last = latest;
    end
    if (last - read.issued > 24.0 * core_period_ns + 0.001)
      bench_error($sformatf("PHY model: read %0d delivered %0.2f ns after RD", serial, last - read.issued));

    if (!read.stale) begin
      int group;
      group = read.group;
      if (group_reads_done.exists(group)) begin
        group_reads_done[group]++;
        if (!group_last_sample.exists(group) || last > group_last_sample[group])
          group_last_sample[group] = last;
        if (group_reads_done[group] == 4) begin
          groups_done.push_back('{group, group_last_sample[group]});
          group_reads_done.delete(group);
          group_last_sample.delete(group);
        end
      end
    end
    reads.delete(serial);
  endfunction

  function automatic void collect_samples();
    int serial;
    int word_index;
    realtime sampled;
    while (u_lane0.pop_sample(serial, word_index, sampled))
      lane_sample(0, serial, word_index, sampled);
    while (u_lane1.pop_sample(serial, word_index, sampled))
      lane_sample(1, serial, word_index, sampled);
    while (u_lane2.pop_sample(serial, word_index, sampled))
      lane_sample(2, serial, word_index, sampled);
  endfunction

  // reset of the core drops what the formatter held
  function automatic void core_reset_seen();
    write_expected.delete();
    odt_start.delete();
    odt_end.delete();
    group_active = 1'b0;
    group_reads_done.delete();
    group_last_sample.delete();
    group_events.delete();
    groups_done.delete();
    writes_seen.delete();
    foreach (reads[serial]) begin
      read_t read;
      read = reads[serial];
      read.stale = 1'b1;
      reads[serial] = read;
    end
    scheduler_mode = 1'b0;
    idle_window = 1'b0;
    timing = timing_default();
  endfunction

  // write data of an earlier WR
  function automatic void write_data_check();
    write_beats_t beats;
    bit expected;
    expected = 1'b0;
    if (write_expected.size() != 0 && write_expected[0].due == cycle) begin
      beats = write_expected.pop_front();
      expected = 1'b1;
    end
    if (write_expected.size() != 0 && write_expected[0].due < cycle) begin
      bench_error("DRAM: write data schedule out of order");
      void'(write_expected.pop_front());
    end

    if (phy_wr_en !== expected)
      bench_error($sformatf("PHY: phy_wr_en %b where %b was due", phy_wr_en, expected));
    if (phy_wr_en !== 1'b1 && (phy_wr_data !== '0 || phy_wr_par !== '0))
      bench_error("PHY: write data or parity not 0 while phy_wr_en is 0");
    if (phy_wr_en === 1'b1) begin
      for (int lane = 0; lane < 3; lane++)
        for (int k = 0; k < 4; k++)
          if (phy_wr_par[4 * lane + k] !== ^phy_wr_data[32 * lane + 8 * k +: 8])
            bench_error($sformatf("PHY: phy_wr_par bit %0d wrong", 4 * lane + k));
    end
    if (!(expected && phy_wr_en === 1'b1))
      return;

    // host word as carried, beat k in bits [16k+15:16k]
    begin
      write_seen_t seen;
      seen.serial = beats.group;
      seen.word = 2 * ((beats.column_true >> 3) & 3) + beats.half;
      for (int k = 0; k < 4; k++)
        seen.data[16 * k +: 16] = {phy_wr_data[32 + 8 * k +: 8], phy_wr_data[8 * k +: 8]};
      writes_seen.push_back(seen);
    end

    // store the beats where the device put them
    for (int k = 0; k < 4; k++) begin
      int beat;
      logic [23:0] value;
      logic [26:0] true_address;
      logic [7:0] syndrome;
      beat = 4 * beats.half + k;
      for (int lane = 0; lane < 3; lane++)
        value[8 * lane +: 8] = phy_wr_data[32 * lane + 8 * k +: 8];
      memory[beat_key(beats.row_physical, beats.bank, burst_column(beats.column_physical, beat))] = value;
      if (REF_ECC_KNOWN) begin
        true_address = beat_key(beats.row_true, beats.bank, (beats.column_true & ~7) | beat);
        syndrome = ecc_check_bits(value[15:0], true_address) ^ value[23:16];
        write_syndrome_checks++;
        if (beats.block == data_fault_block && data_fault_bits != 0 && beat == 0 && ((beats.column_true >> 3) & 3) == 0) begin
          logic [7:0] flipped;
          flipped = '0;
          for (int b = 0; b < 24; b++)
            if (data_fault_bits[b])
              flipped ^= ecc_beat_column(b);
          if (syndrome != flipped)
            bench_error($sformatf("DRAM: injected beat of block 0x%06h has syndrome 0x%02h, expected 0x%02h",
                                  beats.block, syndrome, flipped));
          data_fault_bits = '0;
          faults_applied++;
        end else if (syndrome != 0) begin
          bench_error($sformatf("DRAM: beat %0d of block 0x%06h written with syndrome 0x%02h", beat, beats.block, syndrome));
        end
      end
    end
  endfunction

  function automatic void odt_check();
    bit expected;
    expected = 1'b0;
    while (odt_end.size() != 0 && odt_end[0] < cycle) begin
      void'(odt_start.pop_front());
      void'(odt_end.pop_front());
    end
    foreach (odt_start[i])
      if (odt_start[i] <= cycle && cycle <= odt_end[i])
        expected = 1'b1;
    if (phy_odt[0] !== expected)
      bench_error($sformatf("PHY: phy_odt %b where %b was due", phy_odt[0], expected));
  endfunction

  // one command in slot 0
  function automatic void command_seen(dram_op_t op, int bank, int addr);
    command_count[op]++;
    if (log_commands)
      command_log.push_back('{cycle, op, bank, addr});
    if (cycle - release_cycle < 32)
      bench_error($sformatf("DRAM: %s %0d cycles after rst_core_n rose, inside the start-up count", op_name(op), cycle - release_cycle));
    if (idle_window && op != DRAM_REF && op != DRAM_PREA && op != DRAM_PRE)
      bench_error($sformatf("DRAM: %s in the idle window", op_name(op)));
    if (!cke_previous)
      bench_error($sformatf("DRAM: %s while CKE is low", op_name(op)));
    timing_bound(last_ref, timing.t_rfc, $sformatf("t_rfc (REF to %s)", op_name(op)));
    timing_bound(last_mrs, timing.t_mrd, $sformatf("t_mrd (MRS to %s)", op_name(op)));

    // commands before INIT_DONE come only from CMD
    if (!scheduler_mode) begin
      if (command_expected.size() == 0) begin
        bench_error($sformatf("DRAM: %s issued with no CMD written", op_name(op)));
      end else begin
        command_t want;
        want = command_expected.pop_front();
        if (want.op != op || (op == DRAM_MRS && (want.bank != bank || want.addr != addr)))
          bench_error($sformatf("DRAM: CMD asked for %s bank %0d addr 0x%04h, saw %s bank %0d addr 0x%04h",
                                op_name(want.op), want.bank, want.addr, op_name(op), bank, addr));
      end
    end else if (op == DRAM_MRS) begin
      bench_error("DRAM: MRS while INIT_DONE is 1");
    end

    if (op != DRAM_RD && op != DRAM_WR)
      group_interrupt(op, bank);

    if (scheduler_mode && prea_needs_ref && op != DRAM_REF && op != DRAM_PRE)
      bench_error($sformatf("DRAM: %s after a PRE all that no REF followed", op_name(op)));

    case (op)
      DRAM_ACT: begin
        if (!device_ready)
          bench_error("DRAM: ACT before initialization");
        if (scheduler_mode && first_act_needs_prea)
          bench_error("DRAM: first ACT after INIT_DONE without a PRE all before it");
        if (bank_open[bank])
          bench_error($sformatf("DRAM: ACT to bank %0d with row %0d open", bank, bank_row[bank]));
        timing_bound(last_pre[bank], timing.t_rp, "t_rp (PRE to ACT)");
        timing_bound(last_prea, timing.t_rp, "t_rp (PRE all to ACT)");
        timing_bound(last_act[bank], timing.t_rc, "t_rc (ACT to ACT, same bank)");
        for (int other = 0; other < 8; other++)
          if (other != bank)
            timing_bound(last_act[other], timing.t_rrd, "t_rrd (ACT to ACT, other bank)");
        if (act_history.size() == 4)
          timing_bound(act_history[0], timing.t_faw, "t_faw (first to fifth ACT)");
        act_history.push_back(cycle);
        if (act_history.size() > 4)
          void'(act_history.pop_front());
        bank_open[bank] = 1'b1;
        bank_row[bank] = addr;
        bank_row_fault[bank] = 0;
        if (row_fault_bit >= 0) begin
          bank_row_fault[bank] = 1 << row_fault_bit;
          row_fault_bit = -1;
          faults_applied++;
        end
        last_act[bank] = cycle;
      end

      DRAM_RD, DRAM_WR: begin
        int column;
        int column_true;
        int row_true;
        bit misdirected;
        column = addr;
        column_true = addr;
        if (op == DRAM_RD && column_fault_bit >= 0) begin
          column_true = addr ^ (1 << column_fault_bit);
          column_fault_bit = -1;
          faults_applied++;
        end
        if (!device_ready)
          bench_error($sformatf("DRAM: %s before initialization", op_name(op)));
        if (!bank_open[bank]) begin
          bench_error($sformatf("DRAM: %s to bank %0d with no open row", op_name(op), bank));
          return;
        end
        if ((column_true & 14'h3C07) != 0)
          bench_error($sformatf("DRAM: %s address 0x%04h is not a burst column with A10 low", op_name(op), column_true));
        timing_bound(last_act[bank], timing.t_rcd, $sformatf("t_rcd (ACT to %s)", op_name(op)));
        if (op == DRAM_RD) begin
          timing_bound(last_rd, 2, "RD to RD");
          timing_bound(last_wr, timing.t_wtr, "t_wtr (WR to RD)");
          last_rd = cycle;
          last_rd_bank[bank] = cycle;
        end else begin
          timing_bound(last_wr, 2, "WR to WR");
          timing_bound(last_rd, timing.t_rtw, "t_rtw (RD to WR)");
          last_wr = cycle;
          last_wr_bank[bank] = cycle;
        end

        // the recheck sees the row of the last ACT and the column on the pins
        row_true = bank_row[bank] ^ bank_row_fault[bank];
        misdirected = (row_true != bank_row[bank]) || (column_true != column);
        if ((row_true != bank_row[bank]) || ((column_true >> 5) != (column >> 5)))
          recheck_expected++;
        burst_seen(op == DRAM_WR, bank, row_true, column_true, misdirected);

        if (op == DRAM_WR) begin
          for (int half = 0; half < 2; half++) begin
            write_beats_t beats;
            beats.due = cycle + timing.wdl + half;
            beats.half = half;
            beats.bank = bank;
            beats.row_physical = bank_row[bank];
            beats.column_physical = column;
            beats.row_true = row_true;
            beats.column_true = column_true;
            beats.block = {14'(row_true), 3'(bank), 5'(column_true >> 5)};
            beats.group = group_serial;
            write_expected.push_back(beats);
          end
          odt_start.push_back(cycle);
          odt_end.push_back(cycle + timing.wdl + 1);
        end else begin
          read_t read;
          read.serial = ++read_serial;
          read.cycle = cycle;
          read.issued = $realtime - core_period_ns;
          read.evaluate = cycle + timing.wdl + 1;
          read.bank = bank;
          read.row_physical = bank_row[bank];
          read.column_physical = column;
          read.group = group_serial;
          read.stale = 1'b0;
          read.samples = 0;
          reads[read.serial] = read;
          read_evaluate.push_back(read.serial);
          u_lane0.read_issued();
          u_lane1.read_issued();
          u_lane2.read_issued();
        end
      end

      DRAM_PRE: begin
        if (addr != 0)
          bench_error($sformatf("DRAM: PRE with address 0x%04h", addr));
        if (!bank_open[bank])
          bench_error($sformatf("DRAM: PRE to bank %0d with no open row", bank));
        timing_bound(last_act[bank], timing.t_ras, "t_ras (ACT to PRE)");
        if (cycle - last_act[bank] == timing.t_ras)
          pre_at_bound[bank]++;
        if (cycle - last_act[bank] < pre_gap_least[bank])
          pre_gap_least[bank] = cycle - last_act[bank];
        timing_bound(last_rd_bank[bank], timing.t_rtp, "t_rtp (RD to PRE)");
        timing_bound(last_wr_bank[bank], timing.t_wr, "t_wr (WR to PRE)");
        bank_open[bank] = 1'b0;
        bank_row_fault[bank] = 0;
        last_pre[bank] = cycle;
      end

      DRAM_PREA: begin
        bit any_open;
        any_open = 1'b0;
        for (int b = 0; b < 8; b++)
          any_open |= bank_open[b];
        if (bank != 0 || addr != 14'h0400)
          bench_error($sformatf("DRAM: PRE all with bank %0d address 0x%04h", bank, addr));
        for (int b = 0; b < 8; b++) begin
          if (bank_open[b]) begin
            timing_bound(last_act[b], timing.t_ras, "t_ras (ACT to PRE all)");
            timing_bound(last_rd_bank[b], timing.t_rtp, "t_rtp (RD to PRE all)");
            timing_bound(last_wr_bank[b], timing.t_wr, "t_wr (WR to PRE all)");
          end
          bank_open[b] = 1'b0;
          bank_row_fault[b] = 0;
        end
        last_prea = cycle;
        if (scheduler_mode) begin
          if (first_act_needs_prea)
            first_act_needs_prea = 1'b0;
          else if (!any_open)
            bench_error("DRAM: PRE all with every bank closed");
          else
            prea_needs_ref = 1'b1;
        end
      end

      DRAM_REF: begin
        if (bank != 0 || addr != 0)
          bench_error($sformatf("DRAM: REF with bank %0d address 0x%04h", bank, addr));
        for (int b = 0; b < 8; b++) begin
          if (bank_open[b])
            bench_error($sformatf("DRAM: REF with bank %0d open", b));
          timing_bound(last_pre[b], timing.t_rp, "t_rp (PRE to REF)");
        end
        timing_bound(last_prea, timing.t_rp, "t_rp (PRE all to REF)");
        last_ref = cycle;
        prea_needs_ref = 1'b0;
        refresh_seen();
      end

      DRAM_MRS: begin
        for (int b = 0; b < 8; b++) begin
          if (bank_open[b])
            bench_error($sformatf("DRAM: MRS with bank %0d open", b));
          timing_bound(last_pre[b], timing.t_rp, "t_rp (PRE to MRS)");
        end
        timing_bound(last_prea, timing.t_rp, "t_rp (PRE all to MRS)");
        if (bank > 3)
          bench_error($sformatf("DRAM: MRS to mode register %0d", bank));
        else
          mode_register[bank] = 14'(addr);
        last_mrs = cycle;
      end

      default: ;
    endcase

    if (op == DRAM_PREA || op == DRAM_REF || op == DRAM_MRS)
      init_sequence(op, bank, addr);
  endfunction

  // clock enable changes
  function automatic void cke_seen(bit cke);
    dram_op_t op;
    op = cke ? DRAM_CKE_HI : DRAM_CKE_LO;
    command_count[op]++;
    if (cke) begin
      if (!rst_core_n)
        bench_error("PHY: CKE rose during rst_core_n");
      if (cycle - release_cycle < 32)
        bench_error("PHY: CKE rose inside the start-up count");
      init_step = 1;
      device_ready = 1'b0;
    end else begin
      init_step = 0;
      device_ready = 1'b0;
      memory.delete();
    end
    if (!rst_core_n)
      return;
    if (scheduler_mode) begin
      bench_error($sformatf("DRAM: %s while INIT_DONE is 1", op_name(op)));
    end else if (command_expected.size() == 0 || command_expected[0].op != op) begin
      bench_error($sformatf("DRAM: %s with no CMD asking for it", op_name(op)));
    end else begin
      void'(command_expected.pop_front());
    end
  endfunction

  // bus checks on every core clock edge
  function automatic void bus_check();
    logic [2:0] bank;
    logic [13:0] addr;
    dram_op_t op;

    // slot 1 is always deselect, slots agree
    if (phy_cs_n[1] !== 1'b1 || phy_ras_n[1] !== 1'b1 || phy_cas_n[1] !== 1'b1 || phy_we_n[1] !== 1'b1 ||
        phy_ba[5:3] !== 3'b000 || phy_addr[27:14] !== 14'h0)
      bench_error("PHY: slot 1 is not deselect");
    if (phy_cke[0] !== phy_cke[1])
      bench_error("PHY: phy_cke differs between slots");
    if (phy_odt[0] !== phy_odt[1])
      bench_error("PHY: phy_odt differs between slots");
    for (int i = 0; i < 2; i++)
      if (phy_cmd_par[i] !== ^{phy_ras_n[i], phy_cas_n[i], phy_we_n[i], phy_ba[3 * i +: 3], phy_addr[14 * i +: 14]})
        bench_error($sformatf("PHY: phy_cmd_par[%0d] wrong", i));

    // reset holds the bus quiet
    // The edge that meets an assertion is not judged, because the test may assert it at that edge.
    if (!rst_core_n) begin
      if (reset_low_before && (phy_cke !== 2'b00 || phy_cs_n[0] !== 1'b1 || phy_wr_en !== 1'b0 || phy_odt !== 2'b00))
        bench_error("PHY: bus not deselect with CKE low during rst_core_n");
      core_reset_seen();
      if (phy_cke[0] === 1'b0 && cke_previous) begin
        cke_seen(1'b0);
        cke_previous = 1'b0;
      end
      return;
    end

    write_data_check();

    // decode slot 0
    bank = phy_ba[2:0];
    addr = phy_addr[13:0];
    op = DRAM_NONE;
    if (phy_cs_n[0] === 1'b1) begin
      if (phy_ras_n[0] !== 1'b1 || phy_cas_n[0] !== 1'b1 || phy_we_n[0] !== 1'b1 || bank !== 3'b000 || addr !== 14'h0)
        bench_error("PHY: deselect in slot 0 with command, bank or address bits set");
    end else begin
      case ({phy_ras_n[0], phy_cas_n[0], phy_we_n[0]})
        3'b011:  op = DRAM_ACT;
        3'b101:  op = DRAM_RD;
        3'b100:  op = DRAM_WR;
        3'b010:  op = addr[10] ? DRAM_PREA : DRAM_PRE;
        3'b001:  op = DRAM_REF;
        3'b000:  op = DRAM_MRS;
        default: bench_error($sformatf("PHY: illegal command code %b", {phy_cs_n[0], phy_ras_n[0], phy_cas_n[0], phy_we_n[0]}));
      endcase
    end

    if (phy_cke[0] !== cke_previous && (phy_cke[0] === 1'b0 || phy_cke[0] === 1'b1)) begin
      cke_seen(phy_cke[0]);
      cke_previous = phy_cke[0];
    end
    if (op != DRAM_NONE)
      command_seen(op, int'(bank), int'(addr));
    odt_check();
    refresh_watch();
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (rst_core_n && !reset_previous)
      release_cycle = cycle;
    reset_low_before = !reset_previous;
    reset_previous = rst_core_n;
    if (armed) begin
      bus_check();

      // deliver read data once earlier write data is stored
      while (read_evaluate.size() != 0) begin
        int serial;
        serial = read_evaluate[0];
        if (reads.exists(serial)) begin
          if (reads[serial].evaluate > cycle)
            break;
          read_deliver(serial);
          lane_wake = ~lane_wake;
        end
        void'(read_evaluate.pop_front());
      end
      collect_samples();

      if (idle_window && !(u_lane0.idle() && u_lane1.idle() && u_lane2.idle()))
        bench_error("PHY model: a lane clock runs in the idle window");
    end
  end

endmodule
