// Top-level testbench
`timescale 1ns/1ps
module tb_dmc;
  import tb_dmc_pkg::*;

  // clocks and resets
  logic        core_clk;
  logic        apb_clk;
  logic        scan_clk;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;

  // host ports
  logic        host_req_valid;
  logic        host_req_ready;
  logic        host_req_write;
  logic [21:0] host_req_addr;
  logic [7:0]  host_req_id;
  logic [7:0]  host_req_crc;
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [63:0] host_wr_data;
  logic        host_wr_last;
  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [63:0] host_rd_data;
  logic [7:0]  host_rd_id;
  logic        host_rd_last;
  logic [1:0]  host_rd_status;

  // PHY ports
  logic [1:0]  phy_cke;
  logic [1:0]  phy_cs_n;
  logic [1:0]  phy_ras_n;
  logic [1:0]  phy_cas_n;
  logic [1:0]  phy_we_n;
  logic [1:0]  phy_odt;
  logic [5:0]  phy_ba;
  logic [27:0] phy_addr;
  logic [1:0]  phy_cmd_par;
  logic        phy_wr_en;
  logic [95:0] phy_wr_data;
  logic [11:0] phy_wr_par;
  logic        lane_clk0;
  logic        lane_clk1;
  logic        lane_clk2;
  logic [31:0] lane0_data;
  logic        lane0_valid;
  logic [31:0] lane1_data;
  logic        lane1_valid;
  logic [31:0] lane2_data;
  logic        lane2_valid;

  // APB and scan ports
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  tb_clocks u_clocks (
    .core_clk (core_clk),
    .apb_clk  (apb_clk),
    .scan_clk (scan_clk)
  );

  // pin clocks, in capture mode all from scan_clk, which then takes the core clock's edges
  bit          capture_mode = 1'b0;
  logic        pin_core_clk;
  logic        pin_apb_clk;
  logic        pin_scan_clk;
  logic        apb_bus_clk;

  assign pin_core_clk = capture_mode ? 1'b0 : core_clk;
  assign pin_apb_clk  = capture_mode ? 1'b0 : apb_clk;
  assign pin_scan_clk = capture_mode ? core_clk : scan_clk;
  assign apb_bus_clk  = capture_mode ? core_clk : apb_clk;

  dmc dut (
    .*,
    .core_clk (pin_core_clk),
    .apb_clk  (pin_apb_clk),
    .scan_clk (pin_scan_clk)
  );

  tb_host u_host (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_req_crc   (host_req_crc),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   (host_wr_data),
    .host_wr_last   (host_wr_last),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready)
  );

  tb_apb_master u_apb (
    .apb_clk     (apb_bus_clk),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  tb_ddr2_model u_ddr2 (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .phy_cke     (phy_cke),
    .phy_cs_n    (phy_cs_n),
    .phy_ras_n   (phy_ras_n),
    .phy_cas_n   (phy_cas_n),
    .phy_we_n    (phy_we_n),
    .phy_odt     (phy_odt),
    .phy_ba      (phy_ba),
    .phy_addr    (phy_addr),
    .phy_cmd_par (phy_cmd_par),
    .phy_wr_en   (phy_wr_en),
    .phy_wr_data (phy_wr_data),
    .phy_wr_par  (phy_wr_par),
    .lane_clk0   (lane_clk0),
    .lane_clk1   (lane_clk1),
    .lane_clk2   (lane_clk2),
    .lane0_data  (lane0_data),
    .lane0_valid (lane0_valid),
    .lane1_data  (lane1_data),
    .lane1_valid (lane1_valid),
    .lane2_data  (lane2_data),
    .lane2_valid (lane2_valid)
  );

  tb_scoreboard u_board (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_req_crc   (host_req_crc),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   (host_wr_data),
    .host_wr_last   (host_wr_last),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_data   (host_rd_data),
    .host_rd_id     (host_rd_id),
    .host_rd_last   (host_rd_last),
    .host_rd_status (host_rd_status)
  );

  typedef struct {
    int banks;
    int bank_base;
    int rows;
    int row_base;
    bit spread_rows;
    int columns;
    int read_percent;
    int ids;
    int waiting_max;
  } traffic_t;

  string       test_name = "workload";
  int          seed = 1;
  logic [31:0] random_state = 32'h1;
  real         period_ns = 12.5;
  realtime     time_limit_ns = 2.0e6;
  longint      cycle = 0;
  timing_t     timing_loaded;
  logic [5:0]  irq_enable_value = 6'h3F;
  logic [21:0] written[$];
  bit          traffic_stop = 1'b0;
  int          recheck_seen = 0;
  bit          measuring = 1'b0;
  longint      write_starts[$];
  longint      read_starts[$];
  int          fresh_column = 0;
  int          miss_wait_worst = 0;
  int          row_pool[15];
  bit          accept_log_on = 1'b0;
  longint      accept_cycles[$];

  // cycle count, and the cycle of each accepted request while a test asks for it
  always @(posedge core_clk) begin
    cycle++;
    if (accept_log_on && host_req_valid === 1'b1 && host_req_ready === 1'b1)
      accept_cycles.push_back(cycle);
  end

  // digests of every output in every cycle, to compare two copies of the block
  logic [63:0] core_digest = 64'hCBF2_9CE4_8422_2325;
  logic [63:0] apb_digest = 64'hCBF2_9CE4_8422_2325;

  function automatic logic [63:0] digest_step(logic [63:0] digest, logic [255:0] outputs);
    for (int i = 0; i < 256; i += 64)
      digest = (digest ^ outputs[i +: 64]) * 64'h0000_0100_0000_01B3;
    return digest;
  endfunction

  always @(posedge core_clk) begin
    if (u_ddr2.armed)
      core_digest = digest_step(core_digest, {host_req_ready, host_wr_ready, host_rd_valid, host_rd_data, host_rd_id,
                                              host_rd_last, host_rd_status, phy_cke, phy_cs_n, phy_ras_n, phy_cas_n,
                                              phy_we_n, phy_odt, phy_ba, phy_addr, phy_cmd_par, phy_wr_en, phy_wr_data,
                                              phy_wr_par});
  end

  always @(posedge apb_bus_clk) begin
    if (u_ddr2.armed)
      apb_digest = digest_step(apb_digest, {apb_prdata, apb_pready, apb_pslverr, apb_irq});
  end

  // forward what the DRAM saw to the reference model
  always @(negedge core_clk) begin
    group_event_t event_seen;
    group_done_t done;
    write_seen_t written_word;
    while (u_ddr2.pop_group_event(event_seen)) begin
      if (event_seen.start) begin
        u_board.u_model.group_start(event_seen.write, event_seen.block, event_seen.serial, event_seen.burst,
                                    event_seen.misdirected, event_seen.cycle);
        if (measuring) begin
          if (event_seen.write)
            write_starts.push_back(event_seen.cycle);
          else
            read_starts.push_back(event_seen.cycle);
        end
      end else begin
        u_board.u_model.group_misdirected(event_seen.serial, event_seen.burst);
      end
    end
    while (u_ddr2.pop_write_seen(written_word))
      u_board.u_model.write_seen(written_word.serial, written_word.word, written_word.data);
    while (u_ddr2.pop_group_done(done))
      u_board.group_done(done.serial, done.last_sample);
    if (u_ddr2.recheck_expected != recheck_seen) begin
      u_board.u_model.recheck_mismatches(u_ddr2.recheck_expected - recheck_seen);
      recheck_seen = u_ddr2.recheck_expected;
    end
  end

  // verdict
  task automatic finish_bench();
    $display("%t summary: %0d reads and %0d writes accepted, %0d host words checked (%0d data, %0d status), %0d reads of unwritten cells",
             $realtime, u_board.u_model.reads_accepted, u_board.u_model.writes_accepted, u_board.words_checked,
             u_board.data_checked, u_board.statuses_checked, u_ddr2.unwritten_reads);
    $display("%t summary: %0d ACT, %0d RD, %0d WR, %0d PRE, %0d PRE all, %0d REF, %0d lane clock stops",
             $realtime, u_ddr2.command_count[DRAM_ACT], u_ddr2.command_count[DRAM_RD], u_ddr2.command_count[DRAM_WR],
             u_ddr2.command_count[DRAM_PRE], u_ddr2.command_count[DRAM_PREA], u_ddr2.command_count[DRAM_REF],
             u_ddr2.lane_stops());
    $display("%t summary: %0d beats of write data checked against the SEC-DED code", $realtime, u_ddr2.write_syndrome_checks);
    $display("%t summary: %0d words returned corrected, %0d uncorrectable, %0d write words checked on the PHY bus",
             $realtime, u_board.words_corrected, u_board.words_uncorrectable, u_board.u_model.write_words_seen);
    $display("%t summary: port digests 0x%016h (core clock) and 0x%016h (APB clock)", $realtime, core_digest, apb_digest);
    if (u_board.latency_checked != 0)
      $display("%t summary: worst read return %0.2f core cycles over %0d reads", $realtime, u_board.latency_worst,
               u_board.latency_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog and error limit
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > time_limit_ns) begin
        bench_error($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        finish_bench();
      end
      if (errors >= 30) begin
        $display("%t stopping after %0d errors", $realtime, errors);
        finish_bench();
      end
    end
  end

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_bus_clk);
  endtask

  task automatic step(string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endtask

  // register access through the APB master, one transfer at a time
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    while (u_apb.busy)
      @(u_apb.free_toggle);
    u_apb.busy = 1'b1;
    u_apb.start(write, addr, write_data);
    @(u_apb.done_toggle);
    read_data = u_apb.result_data;
    error = u_apb.result_error;
    aborted = u_apb.result_aborted;
    u_apb.busy = 1'b0;
    u_apb.free_toggle = ~u_apb.free_toggle;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, value, unused, error, aborted);
    if (error || aborted)
      bench_error($sformatf("APB write of 0x%08h to 0x%03h ended with %s", value, addr, aborted ? "an abort" : "pslverr"));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, value, error, aborted);
    if (error || aborted)
      bench_error($sformatf("APB read of 0x%03h ended with %s", addr, aborted ? "an abort" : "pslverr"));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      bench_error($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic reg_error_expected(bit write, logic [11:0] addr, string name);
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(write, addr, 32'hFFFF_FFFF, value, error, aborted);
    if (!error || aborted)
      bench_error($sformatf("%s at 0x%03h did not end with pslverr", name, addr));
    if (!write && value !== 32'h0)
      bench_error($sformatf("%s at 0x%03h returned 0x%08h with pslverr", name, addr, value));
  endtask

  // core register read that may meet the end of a reset
  task automatic reg_read_retry(logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_access(1'b0, addr, 32'h0, value, error, aborted);
      if (!error && !aborted)
        return;
      apb_cycles(2);
    end
    bench_error($sformatf("APB read of 0x%03h kept failing", addr));
  endtask

  // DRAM command through CMD
  task automatic dram_command(int op, int bank, int addr);
    dram_op_t dram_op;
    case (op)
      OP_PREA:   dram_op = DRAM_PREA;
      OP_REF:    dram_op = DRAM_REF;
      OP_MRS:    dram_op = DRAM_MRS;
      OP_CKE_HI: dram_op = DRAM_CKE_HI;
      default:   dram_op = DRAM_CKE_LO;
    endcase
    u_ddr2.expect_command(dram_op, bank, addr);
    reg_write(REG_CMD, 32'(op) | (32'(bank) << 3) | (32'(addr) << 6));
    cycles(2);
    if (!u_ddr2.commands_done()) begin
      bench_error($sformatf("CMD op %0d ended before its command reached the PHY", op));
      u_ddr2.clear_commands();
    end
  endtask

  // start-up, DRAM initialization and LOAD
  task automatic bring_up_body(timing_t timing);
    logic [31:0] status;
    bit error;
    bit aborted;
    int polls;

    polls = 0;
    status = '0;
    while (!status[STATUS_STARTED]) begin
      apb_access(1'b0, REG_STATUS, 32'h0, status, error, aborted);
      if (error || aborted)
        status = '0;
      polls++;
      if (polls > 200) begin
        bench_error("STATUS.STARTED never set after rst_core_n");
        return;
      end
    end
    if (status[STATUS_INIT_DONE] || status[STATUS_CKE] || status[STATUS_CRC_FATAL])
      bench_error($sformatf("STATUS 0x%08h before initialization", status));

    // DRAM initialization
    dram_command(OP_CKE_HI, 0, 0);
    dram_command(OP_PREA, 0, 0);
    dram_command(OP_MRS, 2, 14'h000);
    dram_command(OP_MRS, 3, 14'h000);
    dram_command(OP_MRS, 1, 14'h004);
    dram_command(OP_MRS, 0, 14'h533);
    dram_command(OP_PREA, 0, 0);
    dram_command(OP_REF, 0, 0);
    dram_command(OP_REF, 0, 0);
    dram_command(OP_MRS, 0, 14'h433);
    dram_command(OP_MRS, 1, 14'h384);
    dram_command(OP_MRS, 1, 14'h004);

    // timing copy and LOAD
    for (int i = 0; i < 4; i++)
      reg_write(REG_TIMING0 + 12'(4 * i), timing_register(timing, i));
    u_ddr2.set_timing(timing);
    u_ddr2.read_latency = u_ddr2.read_latency < timing.wdl + 2 ? timing.wdl + 2 : u_ddr2.read_latency;
    u_ddr2.start_scheduler(cycle, 1'b0);
    u_board.load_started = 1'b1;
    reg_write(REG_CTRL, CTRL_LOAD);
    timing_loaded = timing;
    reg_expect(REG_STATUS, 32'h0000_000B, "STATUS after LOAD");
  endtask

  // new refresh interval while the block is quiet
  task automatic reload_refresh_body(int refresh_interval);
    timing_t timing;
    timing = timing_loaded;
    timing.t_refi = refresh_interval;
    reg_write(REG_TIMING3, timing_register(timing, 3));
    u_ddr2.set_timing(timing);
    u_ddr2.start_scheduler(cycle, 1'b1);
    u_ddr2.first_act_needs_prea = 1'b0;
    reg_write(REG_CTRL, CTRL_LOAD);
    timing_loaded = timing;
  endtask

  // new timing copy while the block is quiet
  task automatic reload_timing_body(timing_t timing);
    for (int i = 0; i < 4; i++)
      reg_write(REG_TIMING0 + 12'(4 * i), timing_register(timing, i));
    u_ddr2.set_timing(timing);
    u_ddr2.read_latency = u_ddr2.read_latency < timing.wdl + 2 ? timing.wdl + 2 : u_ddr2.read_latency;
    u_ddr2.start_scheduler(cycle, 1'b1);
    u_ddr2.first_act_needs_prea = 1'b0;
    reg_write(REG_CTRL, CTRL_LOAD);
    timing_loaded = timing;
  endtask

  // resets
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    u_host.flush();
    u_board.core_reset();
    u_ddr2.clear_commands();
    u_ddr2.drop_events();
    written.delete();
  endtask

  task automatic core_reset(real length_ns);
    core_reset_assert();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns);
    rst_apb_n = 1'b0;
    irq_enable_value = 6'h3F;
    #(length_ns);
    rst_apb_n = 1'b1;
  endtask

  task automatic both_reset(real length_ns);
    rst_apb_n = 1'b0;
    irq_enable_value = 6'h3F;
    core_reset_assert();
    #(length_ns);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
  endtask

  // requests
  function automatic logic [511:0] random_block_data();
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = random_next(random_state);
    return data;
  endfunction

  function automatic void push_write_last(logic [21:0] block, logic [7:0] id, int last_position);
    u_host.push_request(1'b1, block, id, 0, 0);
    u_host.push_words(random_block_data(), last_position);
    written.push_back(block);
  endfunction

  function automatic void push_write(logic [21:0] block, logic [7:0] id);
    push_write_last(block, id, 7);
  endfunction

  function automatic void push_read(logic [21:0] block, logic [7:0] id);
    u_host.push_request(1'b0, block, id, 0, 0);
  endfunction

  function automatic logic [21:0] pick_block(traffic_t traffic);
    int row;
    row = random_range(random_state, 0, traffic.rows - 1);
    if (!traffic.spread_rows)
      row = traffic.row_base + row;
    else if (row != 0)
      row = row_pool[1 + (traffic.row_base + row) % 14];
    else
      row = row_pool[0];
    return block_address(row, (traffic.bank_base + random_range(random_state, 0, traffic.banks - 1)) % 8,
                         random_range(random_state, 0, traffic.columns - 1));
  endfunction

  function automatic logic [21:0] pick_written();
    if (random_percent(random_state, 50) && written.size() > 8)
      return written[written.size() - 1 - random_range(random_state, 0, 7)];
    return written[random_range(random_state, 0, written.size() - 1)];
  endfunction

  // a block that no earlier test step wrote
  function automatic logic [21:0] fresh_block(int bank);
    fresh_column++;
    return block_address(1000 + fresh_column / 32, bank, fresh_column % 32);
  endfunction

  function automatic traffic_t traffic_default();
    /* verilator no_inline_task */
    traffic_t traffic;
    traffic.banks = 8;
    traffic.bank_base = 0;
    traffic.rows = 4;
    traffic.row_base = random_range(random_state, 0, 15);
    traffic.spread_rows = 1'b1;
    traffic.columns = 32;
    traffic.read_percent = 50;
    traffic.ids = 8;
    traffic.waiting_max = 6;
    return traffic;
  endfunction

  task automatic traffic_run_body(int count, traffic_t traffic);
    for (int n = 0; n < count && !traffic_stop; n++) begin
      while (u_host.requests_waiting() >= traffic.waiting_max && !traffic_stop)
        @(negedge core_clk);
      if (traffic_stop)
        break;
      if (written.size() != 0 && random_percent(random_state, traffic.read_percent))
        push_read(pick_written(), 8'(random_range(random_state, 0, traffic.ids - 1)));
      else
        push_write(pick_block(traffic), 8'(random_range(random_state, 0, traffic.ids - 1)));
    end
  endtask

  // host driver settings
  task automatic host_settings(bit early, int request_gap, int write_gap, int read_ready);
    u_host.early_data = early;
    u_host.request_gap_percent = request_gap;
    u_host.write_gap_percent = write_gap;
    u_host.read_ready_percent = read_ready;
    u_host.read_hold = 1'b0;
    u_host.write_hold = 1'b0;
  endtask

  task automatic host_random_settings();
    host_settings(random_percent(random_state, 50), random_range(random_state, 0, 30),
                  random_range(random_state, 0, 30), random_range(random_state, 40, 100));
  endtask

  // lane clocks near the core period, never slower than the core
  task automatic lanes_streaming();
    real top;
    top = period_ns > 12.49 ? 12.49 : period_ns;
    u_ddr2.set_lanes(top - 0.01 * random_range(random_state, 0, 9), top - 0.01 * random_range(random_state, 0, 9),
                     top - 0.01 * random_range(random_state, 0, 9), 2);
    for (int lane = 0; lane < 3; lane++)
      u_ddr2.lane_offset_ns[lane] = 0.5 * random_range(random_state, 0, 16);
    u_ddr2.read_latency = random_range(random_state, timing_loaded.wdl + 2, 18);
  endtask

  // wait until every accepted request has completed
  task automatic quiesce_body(int limit, string what);
    int waited;
    waited = 0;
    while (!(u_board.u_model.quiet() && u_host.requests_waiting() == 0 && u_host.words_waiting() == 0 &&
             !u_board.in_response && u_ddr2.lanes_idle())) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s: traffic did not drain in %0d cycles (%0d at the host, %0d queued, %0d returning, %0d words owed)",
                              what, limit, u_host.requests_waiting(), u_board.u_model.pending_count(),
                              u_board.u_model.returning_count(), u_board.u_model.words_owed()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic quiesce_model_body(int limit, string what);
    int waited;
    waited = 0;
    while (!(u_board.u_model.quiet() && !u_board.in_response && u_ddr2.lanes_idle())) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s: accepted requests did not complete in %0d cycles", what, limit));
        return;
      end
    end
    cycles(4);
  endtask

  // counters, interrupt status and the interrupt line against the model
  task automatic check_registers_body(string where);
    logic [31:0] value;
    logic        irq_line;
    cycles(12);
    reg_read(REG_IRQ_STATUS, value);
    if (value !== {26'b0, u_board.u_model.irq_expected})
      bench_error($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h", where, value, u_board.u_model.irq_expected));
    reg_expect(REG_CNT_CRC, u_board.u_model.saturate(u_board.u_model.cnt_crc), {where, ": CNT_CRC"});
    reg_expect(REG_CNT_RECHECK, u_board.u_model.saturate(u_board.u_model.cnt_recheck), {where, ": CNT_RECHECK"});
    reg_expect(REG_CNT_CORR, u_board.u_model.saturate(u_board.u_model.cnt_corr), {where, ": CNT_CORR"});
    reg_expect(REG_CNT_UNCORR, u_board.u_model.saturate(u_board.u_model.cnt_uncorr), {where, ": CNT_UNCORR"});
    reg_expect(REG_CNT_LANE_OVF, u_board.u_model.saturate(u_board.u_model.cnt_lane_ovf), {where, ": CNT_LANE_OVF"});
    reg_read(REG_STATUS, value);
    if (value[STATUS_CRC_FATAL] !== u_board.u_model.fatal)
      bench_error($sformatf("%s: STATUS.CRC_FATAL %b, expected %b", where, value[STATUS_CRC_FATAL], u_board.u_model.fatal));
    apb_cycles(4);
    irq_line = |(u_board.u_model.irq_expected & irq_enable_value);
    if (apb_irq !== irq_line)
      bench_error($sformatf("%s: apb_irq %b, expected %b", where, apb_irq, irq_line));
  endtask

  task automatic clear_irq_and_counters();
    reg_write(REG_IRQ_STATUS, 32'h3F);
    u_board.u_model.irq_expected = '0;
    reg_write(REG_CTRL, CTRL_CLEAR);
    u_board.u_model.clear_counters();
  endtask

  task automatic wait_refresh_body(int limit);
    longint last;
    last = u_ddr2.last_ref_cycle();
    for (int i = 0; i < limit && u_ddr2.last_ref_cycle() == last; i++)
      @(posedge core_clk);
    if (u_ddr2.last_ref_cycle() == last)
      bench_error("no REF came");
  endtask


  // procedures run in one process each, so that their code exists once
  typedef enum int {
    PROCEDURE_BRING_UP,
    PROCEDURE_RELOAD,
    PROCEDURE_QUIESCE,
    PROCEDURE_QUIESCE_MODEL,
    PROCEDURE_CHECK,
    PROCEDURE_WAIT_REFRESH,
    PROCEDURE_TIMING
  } procedure_t;

  procedure_t  procedure_code = PROCEDURE_CHECK;
  timing_t     procedure_timing;
  int          procedure_number = 0;
  string       procedure_text = "";
  bit          procedure_toggle = 1'b0;
  bit          procedure_done = 1'b0;
  bit          procedure_busy = 1'b0;
  bit          procedure_free = 1'b0;

  task automatic run_procedure(procedure_t code, int number, string text, timing_t timing);
    while (procedure_busy)
      @(procedure_free);
    procedure_busy = 1'b1;
    procedure_code = code;
    procedure_number = number;
    procedure_text = text;
    procedure_timing = timing;
    procedure_toggle = ~procedure_toggle;
    @(procedure_done);
    procedure_busy = 1'b0;
    procedure_free = ~procedure_free;
  endtask

  initial begin
    forever begin
      @(procedure_toggle);
      case (procedure_code)
        PROCEDURE_BRING_UP:      bring_up_body(procedure_timing);
        PROCEDURE_RELOAD:        reload_refresh_body(procedure_number);
        PROCEDURE_QUIESCE:       quiesce_body(procedure_number, procedure_text);
        PROCEDURE_QUIESCE_MODEL: quiesce_model_body(procedure_number, procedure_text);
        PROCEDURE_CHECK:         check_registers_body(procedure_text);
        PROCEDURE_TIMING:        reload_timing_body(procedure_timing);
        default:                 wait_refresh_body(procedure_number);
      endcase
      procedure_done = ~procedure_done;
    end
  end

  task automatic bring_up(timing_t timing);
    run_procedure(PROCEDURE_BRING_UP, 0, "", timing);
  endtask

  task automatic reload_refresh(int refresh_interval);
    run_procedure(PROCEDURE_RELOAD, refresh_interval, "", timing_loaded);
  endtask

  task automatic quiesce(int limit, string what);
    run_procedure(PROCEDURE_QUIESCE, limit, what, timing_loaded);
  endtask

  task automatic quiesce_model(int limit, string what);
    run_procedure(PROCEDURE_QUIESCE_MODEL, limit, what, timing_loaded);
  endtask

  task automatic check_registers(string where);
    run_procedure(PROCEDURE_CHECK, 0, where, timing_loaded);
  endtask

  task automatic wait_refresh(int limit);
    run_procedure(PROCEDURE_WAIT_REFRESH, limit, "", timing_loaded);
  endtask

  task automatic reload_timing(timing_t timing);
    run_procedure(PROCEDURE_TIMING, 0, "", timing);
  endtask

  // traffic runs in its own process, in the background or waited for
  traffic_t    traffic_request;
  int          traffic_count = 0;
  bit          traffic_toggle = 1'b0;
  bit          traffic_busy = 1'b0;
  bit          traffic_done = 1'b0;

  task automatic traffic_start(int count, traffic_t traffic);
    while (traffic_busy)
      @(traffic_done);
    traffic_busy = 1'b1;
    traffic_count = count;
    traffic_request = traffic;
    traffic_toggle = ~traffic_toggle;
  endtask

  task automatic traffic_run(int count, traffic_t traffic);
    traffic_start(count, traffic);
    while (traffic_busy)
      @(traffic_done);
  endtask

  initial begin
    forever begin
      @(traffic_toggle);
      traffic_run_body(traffic_count, traffic_request);
      traffic_busy = 1'b0;
      traffic_done = ~traffic_done;
    end
  end

  // sustained workload: throughput, random traffic, idle and full-load windows
  task automatic test_workload();
    traffic_t traffic;
    int window;
    real write_cycles;
    real read_cycles;
    bit found;

    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();

    // a refresh interval long enough for 64 requests between two refreshes
    reload_refresh(4000);
    for (int i = 0; i < 64; i++)
      push_write(block_address(5, i / 32, i % 32), 8'(i));
    quiesce(4000, "row opening");

    step("write stream of 128 requests, started right after a REF");
    wait_refresh(8000);
    write_starts.delete();
    measuring = 1'b1;
    for (int i = 0; i < 128; i++)
      push_write(block_address(5, (i / 32) % 2, i % 32), 8'(i));
    quiesce(4000, "write stream");
    measuring = 1'b0;
    found = 1'b0;
    write_cycles = 0.0;
    // windows start past request 32, the row miss in bank 1 after the REF
    for (int first = 33; first + 64 < write_starts.size() && !found; first++) begin
      if (u_ddr2.refs_between(write_starts[first], write_starts[first + 64]) == 0) begin
        write_cycles = real'(write_starts[first + 64] - write_starts[first]) / 64.0;
        found = 1'b1;
      end
    end
    if (!found)
      bench_error($sformatf("write stream: no 64 requests between two refreshes (%0d groups)", write_starts.size()));

    step("read stream of 128 requests, started right after a REF");
    wait_refresh(8000);
    read_starts.delete();
    u_board.clear_word_cycles();
    measuring = 1'b1;
    for (int i = 0; i < 128; i++)
      push_read(block_address(5, (i / 32) % 2, i % 32), 8'(i % 4));
    quiesce(4000, "read stream");
    measuring = 1'b0;
    found = 1'b0;
    read_cycles = 0.0;
    // windows start past request 32, the row miss in bank 1 after the REF
    for (int first = 33; first + 64 < u_board.word_cycles() && !found; first++) begin
      if (u_ddr2.refs_between(read_starts[first], u_board.word_cycle(first + 64)) == 0) begin
        read_cycles = real'(u_board.word_cycle(first + 64) - u_board.word_cycle(first)) / 64.0;
        found = 1'b1;
      end
    end
    if (!found)
      bench_error($sformatf("read stream: no 64 requests between two refreshes (%0d groups, %0d responses)",
                            read_starts.size(), u_board.word_cycles()));
    step($sformatf("row hits: %0.2f cycles a write, %0.2f cycles a read", write_cycles, read_cycles));
    $display("FIGURE request_cycles %0.2f", write_cycles > read_cycles ? write_cycles : read_cycles);
    if (write_cycles > 8.0 || read_cycles > 8.0)
      bench_error("row-hit throughput is worse than 8 core cycles a request");

    // random traffic at the default refresh interval
    reload_refresh(312);
    step("random traffic with back-pressure");
    traffic = traffic_default();
    for (int phase = 0; phase < 3; phase++) begin
      host_random_settings();
      lanes_streaming();
      traffic_run(250, traffic);
    end
    host_settings(1'b1, 0, 0, 100);
    quiesce(6000, "random traffic");
    check_registers("workload random traffic");

    // refresh only, with the lane clocks stopped
    step("idle window");
    while (!u_ddr2.lanes_idle())
      @(posedge core_clk);
    window = u_ddr2.command_count[DRAM_REF];
    u_ddr2.idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(5 * 312 + 20);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    u_ddr2.idle_window = 1'b0;
    if (u_ddr2.command_count[DRAM_REF] - window < 4)
      bench_error($sformatf("idle window held %0d REF", u_ddr2.command_count[DRAM_REF] - window));

    // full load: mixed row-hit traffic with the host always ready
    step("full-load window");
    traffic.banks = 4;
    traffic.rows = 1;
    traffic.row_base = 5;
    traffic.spread_rows = 1'b0;
    traffic.read_percent = 60;
    traffic.waiting_max = 8;
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();
    traffic_stop = 1'b0;
    for (int i = 0; i < 8; i++)
      push_read(block_address(5, i % 2, i), 8'(i));
    traffic_start(100000, traffic);
    cycles(200);
    $display("FIGURE load_start_ns %0.1f", $realtime);
    cycles(2500);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    traffic_stop = 1'b1;
    cycles(2);
    quiesce(6000, "full load");
    traffic_stop = 1'b0;
    check_registers("workload end");
  endtask

  // read return latency with the PHY at its latest and widest skew
  task automatic row_miss_hit_pairs(int count, logic [7:0] id);
    for (int i = 0; i < count; i++) begin
      logic [21:0] open_block;
      logic [21:0] miss_block;
      logic [21:0] hit_block;
      int bank;
      int other;
      bank = random_range(random_state, 0, 7);
      other = (bank + random_range(random_state, 1, 7)) % 8;
      open_block = block_address(20, bank, random_range(random_state, 0, 31));
      miss_block = block_address(21, bank, random_range(random_state, 0, 31));
      hit_block = block_address(20, other, random_range(random_state, 0, 31));
      push_write(open_block, 8'd1);
      push_write(miss_block, 8'd1);
      push_write(hit_block, 8'd1);
      push_read(open_block, 8'd2);
      quiesce(2000, "row pair set-up");
      push_read(miss_block, id);
      push_read(hit_block, id);
      if (i % 2 == 1)
        push_read(open_block, id);
      quiesce(2000, "row-miss and row-hit pair");
    end
  endtask

  task automatic test_latency();
    traffic_t traffic;
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);

    for (int phase = 0; phase < 4; phase++) begin
      int late;
      late = phase % 3;
      u_ddr2.set_lanes(12.49 - 0.03 * phase, 12.48 - 0.02 * phase, 12.47 - 0.01 * phase, 2);
      for (int lane = 0; lane < 3; lane++)
        u_ddr2.lane_offset_ns[lane] = lane == late ? 10.0 : 0.5 * random_range(random_state, 0, 4);
      u_ddr2.read_latency = phase == 3 ? timing_loaded.wdl + 2 : 20;
      step($sformatf("phase %0d: RD to last lane word up to %0d cycles, lane %0d latest", phase, u_ddr2.read_latency + 3, late));
      u_board.latency_check = 1'b1;
      traffic = traffic_default();
      traffic.read_percent = 75;
      traffic.waiting_max = 8;
      traffic_run(200, traffic);
      quiesce(6000, "latency traffic");
      row_miss_hit_pairs(4, 8'd9);
    end

    step("read stream with the host always ready");
    for (int i = 0; i < 64; i++)
      push_write(block_address(30, i / 32, i % 32), 8'(i));
    for (int i = 0; i < 64; i++)
      push_read(block_address(30, i / 32, i % 32), 8'(i % 3));
    quiesce(6000, "latency stream");
    u_board.latency_check = 1'b0;
    check_registers("latency");
  endtask

  // ordering: held write data, same-ID reads, same-block hazards
  task automatic deadlock_sequence(logic [7:0] id, bit hold_reads);
    logic [21:0] target;
    int returned_before;

    // 32 row-hit blocks and a target whose new data is held back
    target = fresh_block(5);
    for (int i = 0; i < 32; i++)
      push_write(block_address(3, 2, i), 8'd1);
    push_write(target, 8'd1);
    push_read(block_address(3, 2, 0), 8'd2);
    quiesce(4000, "deadlock set-up");

    returned_before = u_board.id_responses[id];
    u_host.write_hold = 1'b1;
    push_write(target, 8'd3);
    push_read(target, id);
    for (int i = 0; i < 32; i++)
      push_read(block_address(3, 2, i), id);
    if (hold_reads)
      u_host.read_hold = 1'b1;
    cycles(300);
    if (u_board.id_responses[id] != returned_before)
      bench_error("a same-ID read returned ahead of the read that waits for held write data");
    u_host.write_hold = 1'b0;
    if (hold_reads) begin
      cycles(300);
      u_host.read_hold = 1'b0;
    end
    quiesce(6000, "same-ID deadlock sequence");
    if (u_board.id_responses[id] - returned_before != 33)
      bench_error($sformatf("%0d of 33 same-ID reads returned", u_board.id_responses[id] - returned_before));
  endtask

  task automatic test_order();
    traffic_t traffic;
    bring_up(timing_default());
    lanes_streaming();

    step("same-ID deadlock sequence, host taking read data");
    host_settings(1'b1, 0, 0, 70);
    deadlock_sequence(8'd7, 1'b0);
    step("same-ID deadlock sequence, read data held back first");
    host_settings(1'b0, 0, 10, 50);
    deadlock_sequence(8'd7, 1'b1);

    step("row-miss and row-hit pairs with the latency assertion");
    host_settings(1'b1, 0, 0, 100);
    u_board.latency_check = 1'b1;
    row_miss_hit_pairs(6, 8'd7);
    u_board.latency_check = 1'b0;

    step("same-block hazards and same-ID reads under back-pressure");
    traffic = traffic_default();
    traffic.banks = 2;
    traffic.rows = 2;
    traffic.columns = 3;
    traffic.ids = 2;
    traffic.read_percent = 55;
    traffic.waiting_max = 10;
    for (int phase = 0; phase < 4; phase++) begin
      host_random_settings();
      traffic_run(150, traffic);
    end
    host_settings(1'b1, 0, 0, 100);
    quiesce(8000, "hazard traffic");
    check_registers("order");
    starve_steps();
    short_tras_steps();
    starve_read_steps();
    tras_bound_steps();
  endtask

  // CRC failure on entry, one kind in each reset epoch
  task automatic crc_epoch(int kind);
    logic [21:0] first;
    logic [21:0] second;
    logic [21:0] old;
    logic [21:0] other;
    int base;
    int words_expected;
    bit follow_taken;
    traffic_t traffic;
    string names[3];
    names = '{"command bit", "ID bit", "address bit"};

    traffic = traffic_default();
    host_settings(1'b1, 10, 10, 80);
    traffic_run(40, traffic);
    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "traffic before the failure");
    check_registers("before the CRC failure");

    // writes with data still owed and reads behind them
    step($sformatf("flipped %s on entry", names[kind]));
    first = fresh_block(1);
    second = fresh_block(2);
    other = fresh_block(3);
    old = pick_written();
    base = u_host.requests_accepted;
    u_host.write_hold = 1'b1;
    push_write(first, 8'd10);
    push_write(second, 8'd11);
    push_read(first, 8'd3);
    push_read(old, 8'd4);
    for (int i = 0; i < 400 && u_host.requests_accepted < base + 4; i++)
      @(posedge core_clk);
    if (u_host.requests_accepted < base + 4)
      bench_error("requests before the failing one were not accepted");

    // the failing request and one right behind it
    base = u_host.requests_accepted;
    words_expected = 0;
    case (kind)
      0: begin
        u_host.push_request(1'b1, first, 8'd5, 1, 0);
        u_host.push_words(random_block_data(), 7);
        words_expected += 8;
        u_host.push_request(1'b0, first, 8'd6, 0, 0);
      end
      1: begin
        u_host.push_request(1'b0, old, 8'h21, 2, 3);
        u_host.push_request(1'b1, other, 8'd9, 0, 0);
        u_host.push_words(random_block_data(), 7);
        words_expected += 8;
      end
      default: begin
        u_host.push_request(1'b1, other, 8'd5, 3, 9);
        u_host.push_words(random_block_data(), 7);
        words_expected += 8;
        u_host.push_request(1'b1, second, 8'd6, 0, 0);
        u_host.push_words(random_block_data(), 7);
        words_expected += 8;
      end
    endcase
    for (int i = 0; i < 3; i++)
      u_host.push_request(1'b0, old, 8'd12, 0, 0);
    for (int i = 0; i < 400 && u_host.requests_accepted == base; i++)
      @(posedge core_clk);
    if (u_host.requests_accepted == base)
      bench_error("the failing request was never accepted");
    cycles(6);
    follow_taken = u_host.requests_accepted > base + 1;
    step(follow_taken ? "the request right behind was accepted" : "the request right behind was not accepted");
    if (u_host.requests_accepted > base + 2)
      bench_error("more than one request accepted after the failing one");

    // owed words are still taken, then host_wr_ready stays 0
    cycles(30);
    u_host.write_hold = 1'b0;
    for (int i = 0; i < 400 && u_board.u_model.words_owed() != 0; i++)
      @(posedge core_clk);
    if (u_board.u_model.words_owed() != 0)
      bench_error("write-data words owed to earlier writes were not taken");
    cycles(200);
    quiesce_model(4000, "requests accepted before the failure");
    if (u_host.words_waiting() != words_expected)
      bench_error($sformatf("%0d write-data words still at the host, expected %0d", u_host.words_waiting(), words_expected));
    if (u_host.requests_waiting() != (follow_taken ? 3 : 4))
      bench_error($sformatf("%0d requests still at the host", u_host.requests_waiting()));
    check_registers("after the CRC failure");
    reg_expect(REG_STATUS, 32'h0000_000F, "STATUS after the CRC failure");
    if (apb_irq !== 1'b1)
      bench_error("apb_irq not set by the CRC failure");
  endtask

  task automatic test_crc();
    logic [21:0] block;
    logic [31:0] value;
    bring_up(timing_default());
    lanes_streaming();

    // a wrong host_wr_last changes nothing but WR_LAST
    step("write with host_wr_last on the sixth word");
    host_settings(1'b1, 0, 0, 100);
    block = fresh_block(4);
    push_write_last(block, 8'd1, 5);
    push_read(block, 8'd2);
    quiesce(2000, "wrong last");
    check_registers("wrong host_wr_last");
    reg_write(REG_IRQ_STATUS, 32'h20);
    u_board.u_model.irq_expected[IRQ_WR_LAST] = 1'b0;
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its write of 1 to clear");
    apb_cycles(4);
    if (apb_irq !== 1'b0)
      bench_error("apb_irq stays set after IRQ_STATUS was cleared");

    for (int kind = 0; kind < 3; kind++) begin
      crc_epoch(kind);
      step("rst_core_n ends the epoch");
      core_reset(100.0 + 5.0 * kind);
      apb_cycles(2);
      if (apb_irq !== 1'b0)
        bench_error("apb_irq did not fall with rst_core_n");
      bring_up(timing_default());
    end
    host_settings(1'b1, 0, 0, 100);
    traffic_run(30, traffic_default());
    quiesce(4000, "traffic after the last epoch");
    check_registers("crc end");
  endtask

  // isolated reads with each lane clock stopping right after its last word
  task automatic test_lanes();
    logic [21:0] blocks[$];
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    for (int i = 0; i < 12; i++) begin
      blocks.push_back(block_address(random_range(random_state, 0, 3), i % 8, random_range(random_state, 0, 31)));
      push_write(blocks[i], 8'd1);
    end
    quiesce(4000, "lane set-up");

    step("isolated single reads, each lane in turn the last to deliver");
    for (int i = 0; i < 36; i++) begin
      int last_lane;
      int stops;
      last_lane = i % 3;
      u_ddr2.set_lanes(12.26 + 0.01 * random_range(random_state, 0, 48), 12.26 + 0.01 * random_range(random_state, 0, 48),
                       12.26 + 0.01 * random_range(random_state, 0, 48), random_range(random_state, 0, 2));
      for (int lane = 0; lane < 3; lane++)
        u_ddr2.lane_offset_ns[lane] = lane == last_lane ? 8.0 + 0.5 * random_range(random_state, 0, 4)
                                                        : 0.5 * random_range(random_state, 0, 8);
      u_ddr2.read_latency = random_range(random_state, timing_loaded.wdl + 2, 19);
      stops = u_ddr2.lane_stops();
      push_read(blocks[random_range(random_state, 0, 11)], 8'(i));
      quiesce(1000, "isolated read");
      if (u_ddr2.lane_stops() - stops < 3)
        bench_error("a lane clock kept running after the read");
    end

    step("short read streams with slow and fast lane clocks");
    for (int i = 0; i < 8; i++) begin
      real period;
      period = i % 2 == 0 ? 12.6 : 12.3;
      u_ddr2.set_lanes(period, period + 0.05, period - 0.05, 2);
      u_ddr2.read_latency = 12;
      for (int j = 0; j < 3; j++)
        push_read(blocks[random_range(random_state, 0, 11)], 8'(j));
      quiesce(1000, "read stream");
    end
    lanes_streaming();
    check_registers("lanes");

    // lane 0 delivers twelve words that belong to no read while a read is in flight
    step("elastic-buffer overflow on lane 0");
    begin
      int reads_before;
      logic [31:0] value;
      clear_irq_and_counters();
      u_ddr2.set_lanes(12.4, 12.45, 12.48, 0);
      u_ddr2.lane_offset_ns = '{0.0, 10.0, 10.0};
      u_ddr2.read_latency = 14;
      reads_before = u_ddr2.command_count[DRAM_RD];
      push_read(blocks[0], 8'd60);
      while (u_ddr2.command_count[DRAM_RD] == reads_before)
        @(posedge core_clk);
      u_board.u_model.lane_overflowed = 1'b1;
      u_ddr2.inject_lane_words(12);
      push_read(blocks[1], 8'd61);
      cycles(300);
      reg_read(REG_CNT_LANE_OVF, value);
      if (value < 2 || value > 12)
        bench_error($sformatf("CNT_LANE_OVF %0d after at least four words were dropped", value));
      reg_read(REG_IRQ_STATUS, value);
      if (!value[IRQ_LANE_OVF])
        bench_error("IRQ_STATUS.LANE_OVF not set by a dropped lane word");
      step($sformatf("%0d words returned uncorrectable after the overflow", u_board.words_uncorrectable));
      core_reset(100.0);
      bring_up(timing_default());
      lanes_streaming();
      push_write(blocks[0], 8'd1);
      push_read(blocks[0], 8'd2);
      quiesce(2000, "read after the overflow and rst_core_n");
      check_registers("after rst_core_n ended the overflow");
    end
  endtask

  // refresh against a row-hit stream, and refresh due in every burst cycle
  task automatic miss_watch(int target, int bound);
    fork
      begin
        int waited;
        waited = 0;
        while (u_board.id_responses[8'hA5] < target && waited < bound) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited > miss_wait_worst)
          miss_wait_worst = waited;
        if (u_board.id_responses[8'hA5] < target)
          bench_error($sformatf("older row miss still waiting after %0d cycles of row-hit writes", bound));
      end
    join_none
  endtask

  task automatic test_refresh();
    longint base;
    int misses;
    logic [15:0] covered;
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();

    step("row-hit write stream against older row misses and due refreshes");
    for (int i = 0; i < 8; i++)
      push_write(block_address(7, 0, i), 8'd1);
    for (int i = 0; i < 32; i++)
      push_write(block_address(2, 0, i), 8'd1);
    quiesce(4000, "stream set-up");
    misses = 0;
    for (int n = 0; n < 400; n++) begin
      while (u_host.requests_waiting() >= 8)
        @(negedge core_clk);
      push_write(block_address(2, 0, n % 32), 8'(n));
      if (n % 40 == 20) begin
        int bound;
        bound = 8 * (u_board.u_model.outstanding() + u_host.requests_waiting() + 2)
                + 2 * (timing_loaded.t_rfc + timing_loaded.t_rp + 40) + 60;
        push_read(block_address(7, 0, misses % 8), 8'hA5);
        miss_watch(misses + 1, bound);
        misses++;
      end
    end
    quiesce(6000, "write stream");
    if (u_board.id_responses[8'hA5] < misses)
      bench_error("older row misses never completed");
    step($sformatf("%0d row misses, the longest waited %0d cycles", misses, miss_wait_worst));

    step("refresh due in each cycle of a request's bursts");
    reload_refresh(64);
    cycles(300);
    base = u_ddr2.last_ref_cycle();
    covered = '0;
    measuring = 1'b1;
    for (int index = 0; index < 96; index++) begin
      longint target;
      longint due;
      int offset;
      bit write_request;
      logic [21:0] block;
      offset = index % 48;
      write_request = index >= 48;
      target = base + 64 * ((cycle - base + 64 + 40) / 64) - offset;
      due = target + offset;
      while (cycle < target)
        @(negedge core_clk);
      block = block_address(random_range(random_state, 0, 1) == 0 ? 2 : 7, 0, random_range(random_state, 0, 7));
      if (write_request)
        push_write(block, 8'(offset));
      else
        push_read(block, 8'(offset));
      if (offset % 5 == 0 && !write_request)
        push_read(block_address(2, 0, offset % 32), 8'd40);
      quiesce(1000, "request around a due refresh");

      // cycle of the bursts in which the refresh fell due, as the idle REF placed it
      if (!write_request && read_starts.size() > 0 && due - read_starts[read_starts.size() - (offset % 5 == 0 ? 2 : 1)] inside {[0:15]})
        covered[due - read_starts[read_starts.size() - (offset % 5 == 0 ? 2 : 1)]] = 1'b1;
      if (write_request && write_starts.size() > 0 && due - write_starts[write_starts.size() - 1] inside {[0:15]})
        covered[due - write_starts[write_starts.size() - 1]] = 1'b1;
    end
    measuring = 1'b0;
    // the idle REF places the due point up to a cycle or two late, so any eight cycles in a row serve
    step($sformatf("refresh fell due at %b cycles after the first burst (15 first)", covered));
    if (!((covered & 16'h00FF) == 16'h00FF || (covered & 16'h01FE) == 16'h01FE || (covered & 16'h03FC) == 16'h03FC))
      bench_error("refresh did not fall due in every cycle of a request's bursts");
    reload_refresh(312);
    check_registers("refresh");
  endtask

  // registers, start-up and the first cycle after rst_core_n
  task automatic register_checks();
    logic [31:0] value;
    timing_t clamped;
    step("register reset values, fields and errors");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_TIMING0, 32'h0504_0202, "TIMING0 reset value");
    reg_expect(REG_TIMING1, 32'h0403_0401, "TIMING1 reset value");
    reg_expect(REG_TIMING2, 32'h0401_0502, "TIMING2 reset value");
    reg_expect(REG_TIMING3, 32'h0138_0010, "TIMING3 reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(REG_FAULT, 32'h0, "FAULT reset value");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_ID | 12'h3, ID_VALUE, "ID with address bits 1 and 0 set");

    // reserved bits and the stored minimum of each field
    reg_write(REG_TIMING0, 32'hFFFF_FFFF);
    reg_expect(REG_TIMING0, 32'h1F1F_0F0F, "TIMING0 with every bit written");
    reg_write(REG_TIMING1, 32'hFFFF_FFFF);
    reg_expect(REG_TIMING1, 32'h0F0F_1F0F, "TIMING1 with every bit written");
    reg_write(REG_TIMING2, 32'hFFFF_FFFF);
    reg_expect(REG_TIMING2, 32'h0F0F_0F0F, "TIMING2 with every bit written");
    reg_write(REG_TIMING3, 32'hFFFF_FFFF);
    reg_expect(REG_TIMING3, 32'h0FFF_00FF, "TIMING3 with every bit written");
    reg_write(REG_TIMING0, 32'h0);
    reg_expect(REG_TIMING0, 32'h0102_0101, "TIMING0 written with 0");
    reg_write(REG_TIMING1, 32'h0);
    reg_expect(REG_TIMING1, 32'h0101_0101, "TIMING1 written with 0");
    reg_write(REG_TIMING2, 32'h0);
    reg_expect(REG_TIMING2, 32'h0401_0101, "TIMING2 written with 0");
    reg_write(REG_TIMING3, 32'h0);
    reg_expect(REG_TIMING3, 32'h0040_0001, "TIMING3 written with 0");
    clamped = timing_default();
    for (int i = 0; i < 4; i++)
      reg_write(REG_TIMING0 + 12'(4 * i), timing_register(clamped, i));
    reg_write(REG_IRQ_ENABLE | 12'h2, 32'hFFFF_FFD5);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE written through address bits 1 and 0");
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    reg_write(REG_FAULT, 32'hFFFF_FF00);
    reg_expect(REG_FAULT, 32'h000F_1F00, "FAULT fields with every bit written");
    reg_write(REG_FAULT, 32'h0);

    // unlisted addresses
    reg_error_expected(1'b0, 12'h01C, "read of an unlisted address");
    reg_error_expected(1'b1, 12'h030, "write to an unlisted address");
    reg_error_expected(1'b0, 12'h054, "read of an unlisted address");
    reg_error_expected(1'b1, 12'hFFC, "write to an unlisted address");
    reg_expect(REG_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE after writes to unlisted addresses");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [21:0] block;
    bit error;
    bit aborted;

    if (crc8_check_value() != 8'hDF)
      bench_error($sformatf("CRC-8 check value 0x%02h, expected 0xDF", crc8_check_value()));
    register_checks();
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS after the start-up count");
    bring_up(timing_default());
    lanes_streaming();
    host_random_settings();
    traffic_run(100, traffic_default());
    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "first traffic");
    check_registers("first traffic");

    // CMD is refused while INIT_DONE is 1
    step("CMD while INIT_DONE is 1");
    reg_error_expected(1'b1, REG_CMD, "CMD while INIT_DONE is 1");

    // counters clear on a write and on CTRL.CLEAR
    step("counter clearing");
    block = fresh_block(6);
    u_board.u_model.next_write_word0_status = ST_CORR;
    u_board.u_model.next_write_word0_flip = 16'h1 << 5;
    u_ddr2.data_fault_block = block;
    u_ddr2.data_fault_bits = 24'h1 << 5;
    reg_write(REG_FAULT, (32'd5 << 8) | (32'h1 << FAULT_DATA1));
    push_write(block, 8'd1);
    quiesce(2000, "DATA1 write");
    push_read(block, 8'd2);
    push_read(block, 8'd3);
    quiesce(2000, "DATA1 reads");
    check_registers("corrected reads");
    reg_write(REG_CNT_CORR, 32'h1234);
    u_board.u_model.cnt_corr = 0;
    check_registers("after a write to CNT_CORR");
    push_read(block, 8'd4);
    quiesce(2000, "DATA1 read");
    reg_write(REG_CTRL, CTRL_CLEAR);
    u_board.u_model.clear_counters();
    check_registers("after CTRL.CLEAR");
    reg_write(REG_IRQ_STATUS, 32'h3F);
    u_board.u_model.irq_expected = '0;

    // a read and a write presented from the first cycle after rst_core_n
    step("requests in the first cycle after rst_core_n");
    host_random_settings();
    traffic_start(60, traffic_default());
    cycles(150);
    core_reset(100.0);
    @(negedge core_clk);
    block = fresh_block(0);
    push_read(block_address(0, 0, 0), 8'd77);
    push_write(block, 8'd78);
    push_read(block, 8'd79);
    apb_access(1'b0, REG_STATUS, 32'h0, value, error, aborted);
    if (!error && value[STATUS_INIT_DONE])
      bench_error("STATUS.INIT_DONE set right after rst_core_n");
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "requests from the first cycle");
    if (u_board.id_responses[77] != 1 || u_board.id_responses[79] != 1)
      bench_error("a request presented in the first cycle after rst_core_n did not complete");
    check_registers("first cycle after rst_core_n");

    // reset right after a REF, at the minimum length
    for (int i = 0; i < 4; i++) begin
      step($sformatf("%s right after a REF, 100 ns", i % 2 == 0 ? "rst_core_n" : "both resets"));
      host_random_settings();
      traffic_start(40, traffic_default());
      cycles(40 + 50 * i);
      wait_refresh(2000);
      #(0.5 + 2.0 * i);
      if (i % 2 == 0)
        core_reset(100.0);
      else
        both_reset(100.0);
      bring_up(timing_default());
      host_settings(1'b1, 0, 0, 100);
      traffic_run(40, traffic_default());
      quiesce(4000, "traffic after a reset behind a REF");
      check_registers("reset behind a REF");
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE");
    capture_steps();
  endtask

  // fault injection on the driven address and on stored data
  task automatic row_fault(int address_bit);
    logic [21:0] block;
    logic [21:0] alias_block;
    int bank;
    bank = random_range(random_state, 0, 7);
    block = block_address(40, bank, random_range(random_state, 0, 31));
    alias_block = block ^ (22'h1 << (8 + address_bit));
    step($sformatf("ROW fault on address bit %0d of the ACT", address_bit));
    push_write(block, 8'd1);
    push_write(alias_block, 8'd1);
    quiesce(2000, "row fault set-up");
    u_ddr2.row_fault_bit = address_bit;
    reg_write(REG_FAULT, (32'(address_bit) << 16) | (32'h1 << FAULT_ROW));
    push_read(block, 8'd50);
    quiesce(2000, "read through a faulted row");
    reg_expect(REG_FAULT, 32'(address_bit) << 16, "FAULT after the ROW fault was applied");
    if (u_ddr2.row_fault_bit >= 0)
      bench_error("no ACT came after FAULT.ROW was armed");
    wait_refresh(1000);
    cycles(40);
    check_registers($sformatf("ROW fault bit %0d", address_bit));
    clear_irq_and_counters();
  endtask

  task automatic column_fault(int address_bit);
    logic [21:0] block;
    int bank;
    bank = random_range(random_state, 0, 7);
    block = block_address(41, bank, random_range(random_state, 0, 31));
    step($sformatf("COL fault on address bit %0d of the RD", address_bit));
    push_write(block, 8'd1);
    if (address_bit >= 5)
      push_write(block ^ (22'h1 << (address_bit - 5)), 8'd1);
    quiesce(2000, "column fault set-up");
    u_ddr2.column_fault_bit = address_bit;
    reg_write(REG_FAULT, (32'(address_bit) << 16) | (32'h1 << FAULT_COL));
    push_read(block, 8'd51);
    quiesce(2000, "read with a faulted column");
    reg_expect(REG_FAULT, 32'(address_bit) << 16, "FAULT after the COL fault was applied");
    if (u_ddr2.column_fault_bit >= 0)
      bench_error("no RD came after FAULT.COL was armed");
    check_registers($sformatf("COL fault bit %0d", address_bit));
    clear_irq_and_counters();
  endtask

  task automatic data_fault(bit double, int data_bit);
    logic [21:0] block;
    block = fresh_block(random_range(random_state, 0, 7));
    step($sformatf("DATA%0d fault on stored bit %0d", double ? 2 : 1, data_bit));
    u_board.u_model.next_write_word0_status = double ? ST_UNCORR : ST_CORR;
    u_board.u_model.next_write_word0_flip = 16'(u_ddr2.data_fault_bits_for(double, data_bit));
    u_ddr2.data_fault_block = block;
    u_ddr2.data_fault_bits = u_ddr2.data_fault_bits_for(double, data_bit);
    reg_write(REG_FAULT, (32'(data_bit) << 8) | (32'h1 << (double ? FAULT_DATA2 : FAULT_DATA1)));
    push_write(block, 8'd1);
    quiesce(2000, "write with a data fault");
    reg_expect(REG_FAULT, 32'(data_bit) << 8, "FAULT after the data fault was applied");
    push_read(block, 8'd52);
    push_read(block, 8'd53);
    quiesce(2000, "reads of faulted data");
    check_registers($sformatf("DATA fault bit %0d", data_bit));
    clear_irq_and_counters();
  endtask

  task automatic test_fault();
    int row_bits[3];
    int column_bits[8];
    int data_bits[5];
    row_bits = '{0, 6, 13};
    data_bits = '{3, 12, 20, 7, 23};
    column_bits = '{0, 1, 2, 3, 4, 5, 7, 9};
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();
    traffic_run(60, traffic_default());
    quiesce(4000, "traffic before faults");
    check_registers("before faults");
    foreach (row_bits[i])
      row_fault(row_bits[i]);
    foreach (column_bits[i])
      column_fault(column_bits[i]);
    foreach (data_bits[i])
      data_fault(i >= 3, data_bits[i]);
    step("traffic after the faults");
    host_random_settings();
    traffic_run(100, traffic_default());
    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "traffic after faults");
    check_registers("fault end");
    open_rows_steps();
  endtask

  // each reset alone and both together in mid-traffic
  task automatic test_reset_traffic();
    timing_t timing;
    logic [31:0] value;
    bit error;
    bit aborted;
    timing = timing_default();
    timing.t_refi = 200;
    timing.t_rcd = 3;
    timing.t_rfc = 18;

    bring_up(timing);
    reg_write(REG_IRQ_ENABLE, 32'h2D);
    irq_enable_value = 6'h2D;
    lanes_streaming();
    for (int round = 0; round < 6; round++) begin
      int kind;
      real length;
      kind = round % 3;
      length = round < 3 ? 100.0 : 100.0 + 0.37 * random_range(random_state, 0, 500);

      // an interrupt to see fall, and traffic in flight
      host_settings(1'b1, 0, 0, 100);
      if (kind != 1) begin
        push_write_last(fresh_block(round % 8), 8'd1, 3);
        quiesce(2000, "wrong last before the reset");
      end
      host_random_settings();
      traffic_stop = 1'b0;
      traffic_start(100000, traffic_default());
      cycles(random_range(random_state, 150, 600));
      #(0.1 * random_range(random_state, 0, 125));

      case (kind)
        0: begin
          step($sformatf("rst_core_n alone in mid-traffic for %0.1f ns", length));
          fork
            begin
              logic [31:0] counter;
              bit counter_error;
              bit counter_aborted;
              apb_access(1'b0, REG_CNT_CORR, 32'h0, counter, counter_error, counter_aborted);
              if (counter_error && counter !== 32'h0)
                bench_error("core register read ended by rst_core_n returned data with pslverr");
            end
          join_none
          #(25.0);
          core_reset(length);
          if (apb_irq !== 1'b0)
            bench_error("apb_irq did not fall with rst_core_n");
          @(negedge core_clk);
          push_read(block_address(0, 1, 1), 8'd90);
          apb_access(1'b0, REG_STATUS, 32'h0, value, error, aborted);
          reg_expect(REG_IRQ_ENABLE, 32'h2D, "IRQ_ENABLE across rst_core_n");
          reg_expect(REG_TIMING3, timing_register(timing, 3), "TIMING3 across rst_core_n");
          bring_up(timing);
        end
        1: begin
          step($sformatf("rst_apb_n alone in mid-traffic for %0.1f ns", length));
          apb_reset(length);
          @(negedge apb_clk);
          reg_expect(REG_ID, ID_VALUE, "ID in the first access after rst_apb_n");
          apb_access(1'b0, REG_STATUS, 32'h0, value, error, aborted);
          apb_cycles(4);
          reg_expect(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after rst_apb_n");
          reg_expect(REG_TIMING3, 32'h0138_0010, "TIMING3 after rst_apb_n");
          reg_read_retry(REG_STATUS, value);
          if (value !== 32'hB)
            bench_error($sformatf("STATUS 0x%08h after rst_apb_n alone", value));
          for (int i = 0; i < 4; i++)
            reg_write(REG_TIMING0 + 12'(4 * i), timing_register(timing, i));
          reg_write(REG_IRQ_ENABLE, 32'h2D);
          irq_enable_value = 6'h2D;
        end
        default: begin
          step($sformatf("both resets in mid-traffic for %0.1f ns", length));
          both_reset(length);
          @(negedge core_clk);
          push_read(block_address(0, 1, 1), 8'd91);
          reg_expect(REG_ID, ID_VALUE, "ID in the first access after both resets");
          reg_expect(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after both resets");
          bring_up(timing);
          reg_write(REG_IRQ_ENABLE, 32'h2D);
          irq_enable_value = 6'h2D;
        end
      endcase
      cycles(300);
      traffic_stop = 1'b1;
      cycles(2);
      host_settings(1'b1, 0, 0, 100);
      quiesce(6000, "traffic after the reset");
      traffic_stop = 1'b0;
      check_registers("after a reset in mid-traffic");
      reg_write(REG_IRQ_STATUS, 32'h3F);
      u_board.u_model.irq_expected = '0;
    end
  endtask

  // minimum-length resets in each cycle of an APB-to-core transfer
  task automatic check_after_pulse(int kind, logic [4:0] marker);
    logic [31:0] value;
    apb_cycles(5);
    if (kind != 0) begin
      reg_expect(REG_ID, ID_VALUE, "ID after the pulse");
      reg_expect(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after the pulse");
      reg_expect(REG_TIMING0, 32'h0504_0202, "TIMING0 after the pulse");
    end
    reg_write(REG_FAULT, 32'(marker) << 8);
    reg_expect(REG_FAULT, 32'(marker) << 8, "FAULT written after the pulse");
    reg_write(REG_FAULT, 32'h0);
    reg_read(REG_STATUS, value);
    if (kind == 1 && value !== 32'hB)
      bench_error($sformatf("STATUS 0x%08h after rst_apb_n alone", value));
    if (kind != 1 && value[STATUS_INIT_DONE])
      bench_error("STATUS.INIT_DONE set after rst_core_n");
  endtask

  task automatic test_reset_transfer();
    logic [31:0] value;
    bit error;
    bit aborted;
    real duration;
    string names[3];
    names = '{"rst_core_n", "rst_apb_n", "both resets"};

    bring_up(timing_default());
    lanes_streaming();
    apb_access(1'b0, REG_STATUS, 32'h0, value, error, aborted);
    duration = u_apb.end_time - u_apb.setup_time;
    step($sformatf("a core register read takes %0.1f ns", duration));

    for (int kind = 1; kind < 4; kind++) begin
      int pulse_kind;
      int pulses;
      pulse_kind = kind % 3;
      pulses = 0;
      if (pulse_kind == 1) begin
        host_random_settings();
        traffic_stop = 1'b0;
        traffic_start(100000, traffic_default());
      end
      step($sformatf("%s for 100 ns at each 5 ns of a transfer", names[pulse_kind]));
      for (int step_index = 0; 5.0 * step_index < duration + 40.0; step_index++) begin
        real     offset;
        realtime start;
        realtime assert_time;
        bit      write;
        logic [31:0] status_before;
        offset = 5.0 * step_index;
        write = pulses % 2 == 1;
        status_before = 32'hB;
        fork
          begin
            if (write)
              apb_access(1'b1, REG_IRQ_STATUS, 32'h0, value, error, aborted);
            else
              apb_access(1'b0, REG_STATUS, 32'h0, value, error, aborted);
          end
          begin
            wait (apb_psel === 1'b1);
            start = $realtime;
            #(offset);
            assert_time = $realtime;
            case (pulse_kind)
              0: core_reset(100.0);
              1: apb_reset(100.0);
              default: both_reset(100.0);
            endcase
          end
        join

        // judge the transfer by when the reset met it
        if (pulse_kind == 0 && !aborted && assert_time < u_apb.end_time - 80.0) begin
          if (!error)
            bench_error($sformatf("core register access met by rst_core_n %0.1f ns after its start ended without pslverr", offset));
          else if (!write && value !== 32'h0)
            bench_error("access ended by rst_core_n returned data with pslverr");
        end
        if (!write && !error && !aborted && value !== status_before && (pulse_kind == 1 || (value !== 32'h2 && value !== 32'h0)))
          bench_error($sformatf("STATUS read 0x%08h around a reset pulse", value));
        if (pulse_kind != 0 && assert_time < u_apb.end_time && !aborted)
          bench_error("transfer met by rst_apb_n was not cut off");
        check_after_pulse(pulse_kind, 5'(pulses));
        pulses++;
      end
      if (pulse_kind == 1) begin
        traffic_stop = 1'b1;
        cycles(2);
        host_settings(1'b1, 0, 0, 100);
        quiesce(6000, "traffic across rst_apb_n pulses");
        traffic_stop = 1'b0;
        check_registers("after rst_apb_n pulses");
      end else begin
        bring_up(timing_default());
      end
    end

    step("traffic after the pulses");
    host_random_settings();
    traffic_run(100, traffic_default());
    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "traffic after pulses");
    check_registers("reset_transfer end");
    apb_hold_steps();
  endtask

  // random traffic with a random timing copy
  task automatic test_random();
    timing_t timing;
    traffic_t traffic;
    for (int epoch = 0; epoch < 2; epoch++) begin

      // a random timing copy, then one at the largest values that the refresh bound allows,
      // where t_ras outlasts a request's bursts and t_faw binds before t_rrd
      timing = timing_default();
      timing.t_rcd += epoch == 1 ? 3 : random_range(random_state, 0, 3);
      timing.t_rp += epoch == 1 ? 2 : random_range(random_state, 0, 2);
      timing.t_ras += random_range(random_state, 0, 8);
      timing.t_rc = timing.t_ras + timing.t_rp + random_range(random_state, 0, 3);
      timing.t_rrd += random_range(random_state, 0, 3);
      timing.t_faw += random_range(random_state, 0, 12);
      if (epoch == 1) begin
        timing.t_ras = 30 - timing.t_rp;
        timing.t_rc = timing.t_ras;
        timing.t_rrd = 1;
        timing.t_faw = 20;
      end
      timing.t_rtw += epoch == 1 ? 2 : random_range(random_state, 0, 2);
      timing.t_wtr += epoch == 1 ? 3 : random_range(random_state, 0, 3);
      timing.t_rtp += epoch == 1 ? 4 : random_range(random_state, 0, 4);
      timing.t_wr += epoch == 1 ? 6 : random_range(random_state, 0, 6);
      timing.t_mrd += epoch == 1 ? 2 : random_range(random_state, 0, 2);
      timing.wdl += epoch == 1 ? 4 : random_range(random_state, 0, 4);
      timing.t_rfc += epoch == 1 ? 24 : random_range(random_state, 0, 24);
      timing.t_refi = epoch == 1 ? 100 : random_range(random_state, 120, 400);
      if (epoch == 1) begin
        core_reset(100.0);
        apb_cycles(6);
      end
      step($sformatf("timing copy t_rcd %0d t_rp %0d t_ras %0d t_rc %0d t_faw %0d t_wr %0d wdl %0d t_refi %0d",
                     timing.t_rcd, timing.t_rp, timing.t_ras, timing.t_rc, timing.t_faw, timing.t_wr, timing.wdl,
                     timing.t_refi));
      bring_up(timing);
      for (int phase = 0; phase < 4; phase++) begin
        traffic = traffic_default();
        traffic.banks = random_range(random_state, 1, 8);
        traffic.bank_base = random_range(random_state, 0, 7);
        traffic.rows = random_range(random_state, 1, 4);
        traffic.columns = random_range(random_state, 2, 32);
        traffic.read_percent = random_range(random_state, 30, 70);
        traffic.ids = random_range(random_state, 1, 16);
        traffic.waiting_max = random_range(random_state, 2, 12);
        host_random_settings();
        lanes_streaming();
        step($sformatf("phase %0d: %0d banks from %0d, %0d rows, %0d columns", phase, traffic.banks, traffic.bank_base,
                       traffic.rows, traffic.columns));
        fork
          begin
            cycles(random_range(random_state, 100, 400));
            u_host.read_hold = 1'b1;
            cycles(random_range(random_state, 20, 200));
            u_host.read_hold = 1'b0;
            u_host.write_hold = 1'b1;
            cycles(random_range(random_state, 20, 100));
            u_host.write_hold = 1'b0;
          end
        join_none
        traffic_run(300, traffic);
        cycles(500);
        host_settings(1'b1, 0, 0, 100);
        quiesce(8000, "random phase");
      end
      check_registers("random");
    end

    // a fresh start at the default timing, so that the interval of refresh stays as it is below
    step("rst_core_n, then the default timing copy");
    core_reset(100.0);
    apb_cycles(6);
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();
    faw_steps();
    slot_reuse_steps();
  endtask

  // the oldest write against a younger read in its bank and a bank-1 read stream
  task automatic starve_steps();
    logic [21:0] held;
    logic [21:0] behind;
    int          holds[4];
    holds = '{10, 14, 19, 25};

    host_settings(1'b1, 0, 0, 100);
    held = block_address(70, 0, 5);
    behind = block_address(71, 0, 6);
    push_write(held, 8'd1);
    push_write(behind, 8'd1);
    for (int i = 0; i < 32; i++)
      push_write(block_address(72, 1, i), 8'd1);
    quiesce(4000, "starvation set-up");

    foreach (holds[attempt]) begin
      longint last_word;
      longint opened;
      longint first_write;
      int     words_before;
      int     open_row;
      int     passed;
      int     after;
      int     restarts;
      bit     crossed;

      // W with its words held, R right behind it, then the stream
      step($sformatf("oldest write held back %0d cycles, a younger read in its bank, 240 bank-1 row hits", holds[attempt]));
      push_read(behind, 8'd4);
      quiesce(2000, "row of the younger read opened");
      u_ddr2.command_log.delete();
      u_ddr2.log_commands = 1'b1;
      words_before = u_host.words_accepted;
      u_host.write_hold = 1'b1;
      push_write(held, 8'd2);
      push_read(behind, 8'd3);
      for (int i = 0; i < 240; i++)
        push_read(block_address(72, 1, i % 32), 8'(16 + i % 200));
      cycles(holds[attempt]);
      u_host.write_hold = 1'b0;
      for (int i = 0; i < 400 && u_host.words_accepted < words_before + 8; i++)
        @(posedge core_clk);
      last_word = cycle;
      quiesce(8000, "bank-1 read stream");
      u_ddr2.log_commands = 1'b0;

      // walk the pins from W's last word to its first WR
      // A PRE all of a refresh closes W's row, so the count starts again at the next ACT of that row.
      opened = -1;
      first_write = -1;
      open_row = -1;
      passed = 0;
      after = 0;
      restarts = 0;
      crossed = 1'b0;
      foreach (u_ddr2.command_log[i]) begin
        command_record_t command;
        command = u_ddr2.command_log[i];
        if (!crossed && command.cycle >= last_word) begin
          crossed = 1'b1;
          if (open_row == 70)
            opened = last_word;
        end
        if (first_write >= 0) begin
          if (command.op == DRAM_RD && command.bank == 1 && ((command.addr >> 3) & 3) == 0)
            after++;
          continue;
        end
        case (command.op)
          DRAM_ACT: begin
            if (command.bank == 0) begin
              open_row = command.addr;
              if (crossed && command.addr == 70 && opened < 0)
                opened = command.cycle;
            end
          end
          DRAM_PRE: begin
            if (command.bank == 0) begin
              if (opened >= 0)
                bench_error($sformatf("PRE to bank 0 at cycle %0d, after the held write's row opened at cycle %0d and before its first WR",
                                      command.cycle, opened));
              open_row = -1;
              opened = -1;
            end
          end
          DRAM_PREA: begin
            open_row = -1;
            if (opened >= 0) begin
              restarts++;
              if (command.cycle - opened > 32)
                bench_error($sformatf("held write's row open for %0d cycles from cycle %0d without its first WR, until a refresh closed it",
                                      command.cycle - opened, opened));
            end
            opened = -1;
          end
          DRAM_WR: begin
            if (crossed && command.bank == 0 && open_row == 70 && (command.addr >> 5) == 5 && ((command.addr >> 3) & 3) == 0)
              first_write = command.cycle;
          end
          DRAM_RD: begin
            if (crossed && command.bank == 1 && ((command.addr >> 3) & 3) == 0)
              passed++;
          end
          default: ;
        endcase
      end
      if (first_write < 0) begin
        bench_error("the held write never issued its first WR");
      end else if (opened < 0) begin
        bench_error("no ACT of the held write's row came before its first WR");
      end else begin
        step($sformatf("held write: first WR %0d cycles after its row opened, %0d bank-1 reads started before it and %0d after, %0d refreshes between",
                       first_write - opened, passed, after, restarts));
        if (first_write - opened > 32)
          bench_error($sformatf("held write waited %0d cycles from its ACT to its first WR, more than 32", first_write - opened));
        if (after == 0)
          bench_error("the held write issued only after every younger bank-1 read had started");
      end
    end
    check_registers("starvation sequence");
  endtask

  // the oldest read against a younger read in its bank and a bank-1 write stream
  // Older bank-1 writes keep the bus in the write direction until the read becomes the oldest, and their
  // data are in before it arrives, so that no younger read gets ahead of them.
  task automatic starve_read_steps();
    logic [21:0] held;
    logic [21:0] behind;
    int          olders[4];
    olders = '{2, 3, 5, 8};

    host_settings(1'b1, 0, 0, 100);
    held = block_address(76, 0, 5);
    behind = block_address(77, 0, 6);
    push_write(held, 8'd1);
    push_write(behind, 8'd1);
    quiesce(4000, "read starvation set-up");

    foreach (olders[attempt]) begin
      longint oldest_from;
      longint opened;
      longint first_read;
      int     words_before;
      int     older_done;
      int     open_row;
      int     passed;
      int     after;
      int     restarts;
      bit     crossed;

      // older writes, then R and a younger read in its bank, then the stream
      step($sformatf("oldest read behind %0d older bank-1 writes, a younger read in its bank, 96 bank-1 row-hit writes",
                     olders[attempt]));
      push_read(behind, 8'd4);
      quiesce(2000, "row of the younger read opened");
      u_ddr2.command_log.delete();
      u_ddr2.log_commands = 1'b1;
      words_before = u_host.words_accepted;
      for (int i = 0; i < olders[attempt]; i++)
        push_write(block_address(78, 1, 24 + i), 8'd2);
      for (int i = 0; i < 400 && u_host.words_accepted < words_before + 8; i++)
        @(posedge core_clk);
      push_read(held, 8'd5);
      push_read(behind, 8'd6);
      for (int i = 0; i < 96; i++)
        push_write(block_address(78, 1, i % 24), 8'(16 + i % 200));
      quiesce(8000, "bank-1 write stream");
      u_ddr2.log_commands = 1'b0;

      // find the last burst of the older writes, from which R is the oldest
      oldest_from = -1;
      older_done = 0;
      foreach (u_ddr2.command_log[i]) begin
        command_record_t command;
        command = u_ddr2.command_log[i];
        if (command.op == DRAM_WR && command.bank == 1 && (command.addr >> 5) >= 24 && ((command.addr >> 3) & 3) == 3) begin
          older_done++;
          if (older_done == olders[attempt])
            oldest_from = command.cycle;
        end
      end
      if (oldest_from < 0) begin
        bench_error($sformatf("%0d of %0d older bank-1 writes issued their last WR", older_done, olders[attempt]));
        continue;
      end

      // walk the pins from there to R's first RD
      // A PRE all of a refresh closes R's row, so the count starts again at the next ACT of that row.
      opened = -1;
      first_read = -1;
      open_row = -1;
      passed = 0;
      after = 0;
      restarts = 0;
      crossed = 1'b0;
      foreach (u_ddr2.command_log[i]) begin
        command_record_t command;
        command = u_ddr2.command_log[i];
        if (!crossed && command.cycle > oldest_from) begin
          crossed = 1'b1;
          if (open_row == 76)
            opened = oldest_from;
        end
        if (first_read >= 0) begin
          if (command.op == DRAM_WR && command.bank == 1 && (command.addr >> 5) < 24 && ((command.addr >> 3) & 3) == 0)
            after++;
          continue;
        end
        case (command.op)
          DRAM_ACT: begin
            if (command.bank == 0) begin
              open_row = command.addr;
              if (crossed && command.addr == 76 && opened < 0)
                opened = command.cycle;
            end
          end
          DRAM_PRE: begin
            if (command.bank == 0) begin
              if (opened >= 0)
                bench_error($sformatf("PRE to bank 0 at cycle %0d, after the oldest read's row opened at cycle %0d and before its first RD",
                                      command.cycle, opened));
              open_row = -1;
              opened = -1;
            end
          end
          DRAM_PREA: begin
            open_row = -1;
            if (opened >= 0) begin
              restarts++;
              if (command.cycle - opened > 32)
                bench_error($sformatf("oldest read's row open for %0d cycles from cycle %0d without its first RD, until a refresh closed it",
                                      command.cycle - opened, opened));
            end
            opened = -1;
          end
          DRAM_RD: begin
            if (crossed && command.bank == 0 && open_row == 76 && (command.addr >> 5) == 5 && ((command.addr >> 3) & 3) == 0)
              first_read = command.cycle;
          end
          DRAM_WR: begin
            if (crossed && command.bank == 1 && (command.addr >> 5) < 24 && ((command.addr >> 3) & 3) == 0)
              passed++;
          end
          default: ;
        endcase
      end
      if (first_read < 0) begin
        bench_error("the oldest read never issued its first RD after it became the oldest");
      end else if (opened < 0) begin
        bench_error("no ACT of the oldest read's row came before its first RD");
      end else begin
        step($sformatf("oldest read: first RD %0d cycles after its row opened, %0d bank-1 writes started before it and %0d after, %0d refreshes between",
                       first_read - opened, passed, after, restarts));
        if (first_read - opened > 32)
          bench_error($sformatf("oldest read waited %0d cycles from its ACT to its first RD, more than 32", first_read - opened));
        if (after == 0)
          bench_error("the oldest read issued only after every younger bank-1 write had started");
      end
    end
    check_registers("read starvation sequence");
  endtask

  // after the ACT for the oldest request, no PRE to its bank before its first burst
  task automatic oldest_row_check(logic [21:0] blocks[$], string what);
    bit     started[$];
    int     watched[8];
    int     open_row[8];
    int     acts;
    if (accept_cycles.size() != blocks.size()) begin
      bench_error($sformatf("%s: %0d requests accepted, %0d sent", what, accept_cycles.size(), blocks.size()));
      return;
    end
    foreach (blocks[i])
      started.push_back(1'b0);
    for (int b = 0; b < 8; b++) begin
      watched[b] = -1;
      open_row[b] = -1;
    end
    acts = 0;
    foreach (u_ddr2.command_log[i]) begin
      command_record_t command;
      command = u_ddr2.command_log[i];
      case (command.op)
        DRAM_ACT: begin
          open_row[command.bank] = command.addr;
          watched[command.bank] = -1;
          for (int j = 0; j < blocks.size(); j++) begin
            if (!started[j] && accept_cycles[j] < command.cycle) begin
              if (block_bank(blocks[j]) == command.bank && block_row(blocks[j]) == command.addr) begin
                watched[command.bank] = j;
                acts++;
              end
              break;
            end
          end
        end
        DRAM_RD, DRAM_WR: begin
          if (((command.addr >> 3) & 3) == 0) begin
            logic [21:0] block;
            block = block_address(open_row[command.bank], command.bank, command.addr >> 5);
            for (int j = 0; j < blocks.size(); j++) begin
              if (!started[j] && blocks[j] == block) begin
                started[j] = 1'b1;
                if (watched[command.bank] == j)
                  watched[command.bank] = -1;
                break;
              end
            end
          end
        end
        DRAM_PRE: begin
          if (watched[command.bank] >= 0)
            bench_error($sformatf("%s: PRE to bank %0d at cycle %0d after the ACT for the oldest request (block 0x%06h) and before its first burst",
                                  what, command.bank, command.cycle, blocks[watched[command.bank]]));
          watched[command.bank] = -1;
          open_row[command.bank] = -1;
        end
        DRAM_PREA: begin
          for (int b = 0; b < 8; b++) begin
            watched[b] = -1;
            open_row[b] = -1;
          end
        end
        default: ;
      endcase
    end
    foreach (started[j])
      if (!started[j])
        bench_error($sformatf("%s: block 0x%06h never issued its first burst", what, blocks[j]));
    step($sformatf("%s: %0d ACTs for the oldest request checked", what, acts));
  endtask

  // lowest t_rcd and t_ras, two rows of one bank in turn
  task automatic short_tras_steps();
    timing_t     saved;
    timing_t     timing;
    logic [31:0] value;
    logic [21:0] blocks[$];

    step("t_ras written as 1 is stored as 2");
    saved = timing_loaded;
    timing = timing_default();
    timing.t_refi = saved.t_refi;
    timing.t_rcd = 1;
    timing.t_ras = 1;
    reg_write(REG_TIMING0, timing_register(timing, 0));
    reg_read(REG_TIMING0, value);
    if (value[20:16] !== 5'd2 || value[3:0] !== 4'd1)
      bench_error($sformatf("TIMING0 reads 0x%08h after t_ras 1 and t_rcd 1, expected t_ras 2 and t_rcd 1", value));
    timing.t_ras = 2;
    reload_timing(timing);
    host_settings(1'b1, 0, 0, 100);

    for (int round = 0; round < 3; round++) begin
      if (round == 0)
        step("t_rcd 1, t_ras 2: writes to two rows of bank 3 in turn");
      else
        step("t_rcd 1, t_ras 2: reads to two rows of bank 3 in turn");
      blocks.delete();
      for (int i = 0; i < 32; i++)
        blocks.push_back(block_address(80 + i % 2, 3, i / 2 + (round == 0 ? 0 : 16 * (round - 1))));
      if (round == 0) begin
        for (int i = 0; i < 32; i++)
          blocks.push_back(block_address(80 + i % 2, 3, 16 + i / 2));
      end
      // start from a refresh, so that every bank is closed when the record begins
      wait_refresh(2000);
      u_ddr2.command_log.delete();
      accept_cycles.delete();
      u_ddr2.log_commands = 1'b1;
      accept_log_on = 1'b1;
      foreach (blocks[i]) begin
        if (round == 0)
          push_write(blocks[i], 8'(i));
        else
          push_read(blocks[i], 8'(i));
        if (round == 2 && i % 4 == 3)
          cycles(random_range(random_state, 4, 30));
      end
      quiesce(6000, "two rows in turn");
      u_ddr2.log_commands = 1'b0;
      accept_log_on = 1'b0;
      oldest_row_check(blocks, $sformatf("round %0d", round));
    end
    reload_timing(saved);
    check_registers("short t_ras");
  endtask

  // a new write into the slot of a write whose last words are still leaving
  task automatic slot_reuse_steps();
    timing_t     saved;
    timing_t     timing;
    logic [21:0] blocks[$];

    saved = timing_loaded;
    timing = timing_default();
    timing.t_refi = saved.t_refi;
    timing.t_wr = 15;
    timing.wdl = 15;
    reload_timing(timing);
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();
    for (int round = 0; round < 3; round++) begin
      step($sformatf("t_wr 15, wdl 15: 48 writes into a full queue, round %0d", round));
      blocks.delete();
      for (int i = 0; i < 48; i++)
        blocks.push_back(block_address(90 + round, i % 3, i / 3));
      foreach (blocks[i])
        push_write(blocks[i], 8'(i));
      quiesce(8000, "writes into a full queue");
      foreach (blocks[i])
        push_read(blocks[i], 8'(i % 8));
      quiesce(8000, "reads of the slot-reuse writes");
    end
    reload_timing(saved);
    lanes_streaming();
    check_registers("slot reuse");
  endtask

  // the fifth ACT against t_faw, with the second ACT at every distance from the first
  task automatic faw_steps();
    timing_t saved;
    timing_t timing;

    saved = timing_loaded;
    timing = timing_default();
    timing.t_refi = saved.t_refi;
    timing.t_faw = 20;
    timing.t_rrd = 1;
    reload_timing(timing);
    host_settings(1'b1, 0, 0, 100);
    for (int b = 0; b < 5; b++)
      push_write(block_address(95, b, b), 8'd1);
    quiesce(2000, "t_faw set-up");
    step("t_faw 20: one ACT, then four row misses in other banks 0 to 23 cycles later");
    for (int gap = 0; gap < 24; gap++) begin
      wait_refresh(2000);
      cycles(timing.t_rfc + 24);
      push_read(block_address(95, 0, 0), 8'd40);
      cycles(gap);
      for (int b = 1; b < 5; b++)
        push_read(block_address(95, b, b), 8'(40 + b));
      quiesce(2000, "t_faw group");
    end
    reload_timing(saved);
    check_registers("t_faw");
  endtask

  // rows one address bit apart in every bank, each asked for while the other is open
  // The second request enters the queue only after one to three reads have used the open row, so that it
  // meets the row as the bank keeps it and not as the ACT announced it.
  task automatic open_rows_steps();
    host_settings(1'b1, 0, 0, 100);
    for (int bank = 0; bank < 8; bank++) begin
      int row;
      row = 300 + 601 * bank;
      step($sformatf("bank %0d: row %0d open, then each row one bit away", bank, row));
      for (int i = 0; i < 3; i++)
        push_write(block_address(row, bank, 20 + i), 8'd1);
      for (int k = 0; k < 14; k++)
        push_write(block_address(row ^ (1 << k), bank, k), 8'd1);
      quiesce(4000, "open-row set-up");
      for (int k = 0; k < 14; k++) begin
        for (int uses = 1; uses <= 3; uses++) begin
          for (int i = 0; i < uses; i++)
            push_read(block_address(row, bank, 20 + i), 8'(60 + i));
          quiesce(1000, "reads of the open row");
          push_read(block_address(row ^ (1 << k), bank, k), 8'(64 + k));
          quiesce(1000, "read one row bit away");
        end
      end
    end
    check_registers("open rows");
  endtask

  // a row miss right after an ACT, so that its PRE can come exactly t_ras later
  // The write is older than the read of another row in its bank, and its data is held back so that the read
  // opens that row first. The write becomes the oldest entry when the read in the other bank ends, and may
  // then precharge the new row at once. The read's delay is swept until the ACT falls in that cycle.
  task automatic tras_bound_steps();
    timing_t     saved;
    timing_t     timing;
    logic [31:0] value;
    int          attempts;
    bit          found;
    int          found_delay;

    saved = timing_loaded;
    timing = timing_default();
    timing.t_refi = 100;
    timing.t_rcd = 1;
    timing.t_rp = 1;
    timing.t_rc = 3;
    timing.t_ras = 0;
    step("t_ras written as 0 and loaded, stored as 2");
    reload_timing(timing);
    reg_read(REG_TIMING0, value);
    if (value[20:16] !== 5'd2)
      bench_error($sformatf("TIMING0 reads 0x%08h after t_ras 0, expected t_ras 2", value));
    timing.t_ras = 2;
    u_ddr2.set_timing(timing);
    timing_loaded = timing;
    host_settings(1'b1, 0, 0, 100);

    for (int bank = 0; bank < 8; bank++) begin
      int other;
      other = (bank + 1) % 8;
      attempts = 0;
      found = 1'b0;
      found_delay = -1;
      u_ddr2.clear_pre_record();
      for (int data_delay = 0; data_delay < 4 && !found; data_delay++) begin
        for (int read_delay = 0; read_delay < 16 && !found; read_delay++) begin
          // start each attempt from a refresh, with every bank closed
          wait_refresh(2000);
          cycles(timing.t_rfc + 2);
          u_host.write_hold = 1'b1;
          push_read(block_address(120, other, 1), 8'd1);
          push_write(block_address(121, bank, 2), 8'd3);
          for (int k = 0; k < 16; k++) begin
            if (k == read_delay)
              push_read(block_address(122, bank, 3), 8'd2);
            if (k == data_delay)
              u_host.write_hold = 1'b0;
            cycles(1);
          end
          quiesce(2000, "row miss after an ACT");
          attempts++;
          found = u_ddr2.pre_at_bound[bank] != 0;
          if (found)
            found_delay = read_delay;
        end
      end
      if (found)
        step($sformatf("bank %0d: PRE exactly t_ras = 2 after the ACT, read sent %0d cycles after the write, attempt %0d",
                       bank, found_delay, attempts));
      else
        bench_error($sformatf("bank %0d: no PRE came exactly t_ras = 2 after its ACT in %0d attempts, shortest %0d cycles",
                              bank, attempts, u_ddr2.pre_gap_least[bank]));
    end
    u_host.write_hold = 1'b0;
    reload_timing(saved);
    check_registers("t_ras bound");
  endtask

  // APB transfers back to back, apb_psel held high from each access phase into the next setup phase
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    bit          error;
    bit          error_allowed;
    int          waits;
  } apb_op_t;

  localparam int WAITS_NONE = 0;
  localparam int WAITS_SOME = 1;
  localparam int WAITS_ANY  = 2;

  logic [5:0]  shadow_irq_enable;
  logic [5:0]  shadow_irq_status;
  logic [31:0] shadow_timing[4];
  logic [31:0] shadow_fault;
  logic [31:0] shadow_count[5];

  function automatic apb_op_t apb_op(bit write, logic [11:0] addr, logic [31:0] data, logic [31:0] expected,
                                     bit error, int waits);
    apb_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.expected = expected;
    op.error = error;
    op.error_allowed = 1'b0;
    op.waits = waits;
    return op;
  endfunction

  // value a timing register holds after a write, each field raised to its minimum
  function automatic logic [31:0] timing_stored(int index, logic [31:0] value);
    int          lsb[4][4] = '{'{0, 8, 16, 24}, '{0, 8, 16, 24}, '{0, 8, 16, 24}, '{0, 16, 0, 16}};
    int          width[4][4] = '{'{4, 4, 5, 5}, '{4, 5, 4, 4}, '{4, 4, 4, 4}, '{8, 12, 8, 12}};
    int          minimum[4][4] = '{'{1, 1, 2, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 4}, '{1, 64, 1, 64}};
    logic [31:0] stored;
    stored = '0;
    for (int f = 0; f < 4; f++) begin
      int field;
      field = int'((value >> lsb[index][f]) & ((32'h1 << width[index][f]) - 1));
      if (field < minimum[index][f])
        field = minimum[index][f];
      stored |= 32'(field) << lsb[index][f];
    end
    return stored;
  endfunction

  function automatic logic [31:0] status_expected();
    return {28'd0, 1'b1, u_board.u_model.fatal, 2'b11};
  endfunction

  // one transfer to a random register, and the value it must read back
  function automatic apb_op_t apb_random_op();
    logic [31:0] value;
    bit          write;
    int          index;
    logic [11:0] unlisted[4] = '{12'h01C, 12'h030, 12'h054, 12'hFFC};
    value = random_next(random_state);
    write = random_percent(random_state, 50);
    case (random_range(random_state, 0, 11))
      0: return apb_op(1'b0, REG_ID | 12'(random_range(random_state, 0, 3)), 32'h0, ID_VALUE, 1'b0, WAITS_NONE);
      1: begin
        if (write)
          shadow_irq_enable = value[5:0];
        return apb_op(write, REG_IRQ_ENABLE, value, {26'd0, shadow_irq_enable}, 1'b0, WAITS_NONE);
      end
      2, 3: begin
        index = random_range(random_state, 0, 3);
        if (write)
          shadow_timing[index] = timing_stored(index, value);
        return apb_op(write, REG_TIMING0 + 12'(4 * index), value, shadow_timing[index], 1'b0, WAITS_NONE);
      end
      4: return apb_op(1'b0, REG_STATUS, 32'h0, status_expected(), 1'b0, WAITS_SOME);
      5: begin
        if (write)
          shadow_irq_status &= ~value[5:0];
        return apb_op(write, REG_IRQ_STATUS, value, {26'd0, shadow_irq_status}, 1'b0, WAITS_SOME);
      end
      6: begin
        // keep the arm bits clear, so that no fault waits for later traffic
        value &= 32'hFFFF_FFF0;
        if (write)
          shadow_fault = value & 32'h000F_1F00;
        return apb_op(write, REG_FAULT, value, shadow_fault, 1'b0, WAITS_SOME);
      end
      7: return apb_op(write, REG_CTRL, value & 32'hFFFF_FFFC, 32'h0, 1'b0, WAITS_SOME);
      8, 9: begin
        index = random_range(random_state, 0, 4);
        if (write)
          shadow_count[index] = 32'h0;
        return apb_op(write, REG_CNT_CRC + 12'(4 * index), value, shadow_count[index], 1'b0, WAITS_SOME);
      end
      10: return apb_op(1'b1, REG_CMD, value, 32'h0, 1'b1, WAITS_SOME);
      default: return apb_op(write, unlisted[random_range(random_state, 0, 3)], value, 32'h0, 1'b1, WAITS_ANY);
    endcase
  endfunction

  task automatic apb_chain(apb_op_t ops[$], string what, output int first_waits);
    int held_before;
    while (u_apb.busy)
      @(u_apb.free_toggle);
    u_apb.busy = 1'b1;
    held_before = u_apb.held_setups;
    u_apb.chain_write.delete();
    u_apb.chain_addr.delete();
    u_apb.chain_wdata.delete();
    foreach (ops[i]) begin
      u_apb.chain_write.push_back(ops[i].write);
      u_apb.chain_addr.push_back(ops[i].addr);
      u_apb.chain_wdata.push_back(ops[i].data);
    end
    u_apb.chain_toggle = ~u_apb.chain_toggle;
    @(u_apb.chain_done);
    u_apb.busy = 1'b0;
    u_apb.free_toggle = ~u_apb.free_toggle;
    first_waits = -1;
    if (u_apb.chain_aborted || u_apb.chain_waits.size() != ops.size()) begin
      bench_error($sformatf("%s: chain of %0d transfers cut off after %0d", what, ops.size(), u_apb.chain_waits.size()));
      return;
    end
    first_waits = u_apb.chain_waits[0];
    if (u_apb.held_setups - held_before != ops.size() - 1)
      bench_error($sformatf("%s: %0d of %0d setup phases followed an access phase with apb_psel high", what,
                            u_apb.held_setups - held_before, ops.size() - 1));

    // judge each transfer at the end of its access phase
    foreach (ops[i]) begin
      string name;
      string kind;
      bit    error;
      if (ops[i].write)
        kind = "write";
      else
        kind = "read";
      name = $sformatf("%s: %s 0x%03h, transfer %0d of %0d with apb_psel held", what, kind, ops[i].addr, i + 1, ops.size());
      error = u_apb.chain_error[i];
      if (error !== ops[i].error && !(error && ops[i].error_allowed))
        bench_error($sformatf("%s: pslverr %b, expected %b", name, error, ops[i].error));
      else if (!ops[i].write && !error && u_apb.chain_rdata[i] !== ops[i].expected)
        bench_error($sformatf("%s: reads 0x%08h, expected 0x%08h", name, u_apb.chain_rdata[i], ops[i].expected));
      if ((ops[i].write || error) && u_apb.chain_rdata[i] !== 32'h0)
        bench_error($sformatf("%s: apb_prdata 0x%08h at its end", name, u_apb.chain_rdata[i]));
      if (ops[i].waits == WAITS_NONE && u_apb.chain_waits[i] != 0)
        bench_error($sformatf("%s: %0d wait states, expected none", name, u_apb.chain_waits[i]));
      if (ops[i].waits == WAITS_SOME && u_apb.chain_waits[i] == 0)
        bench_error($sformatf("%s: no wait state for a core register", name));
    end
  endtask

  task automatic apb_shadow_load();
    shadow_irq_enable = irq_enable_value;
    shadow_irq_status = u_board.u_model.irq_expected;
    for (int i = 0; i < 4; i++)
      shadow_timing[i] = timing_register(timing_loaded, i);
    shadow_fault = 32'h0;
    shadow_count[0] = u_board.u_model.saturate(u_board.u_model.cnt_crc);
    shadow_count[1] = u_board.u_model.saturate(u_board.u_model.cnt_recheck);
    shadow_count[2] = u_board.u_model.saturate(u_board.u_model.cnt_corr);
    shadow_count[3] = u_board.u_model.saturate(u_board.u_model.cnt_uncorr);
    shadow_count[4] = u_board.u_model.saturate(u_board.u_model.cnt_lane_ovf);
  endtask

  // hand the cleared counters and interrupt bits to the model, and restore the APB registers
  task automatic apb_shadow_restore();
    u_board.u_model.irq_expected = shadow_irq_status;
    if (shadow_count[0] == 0) u_board.u_model.cnt_crc = 0;
    if (shadow_count[1] == 0) u_board.u_model.cnt_recheck = 0;
    if (shadow_count[2] == 0) u_board.u_model.cnt_corr = 0;
    if (shadow_count[3] == 0) u_board.u_model.cnt_uncorr = 0;
    if (shadow_count[4] == 0) u_board.u_model.cnt_lane_ovf = 0;
    for (int i = 0; i < 4; i++)
      reg_write(REG_TIMING0 + 12'(4 * i), timing_register(timing_loaded, i));
    reg_write(REG_IRQ_ENABLE, 32'(irq_enable_value));
    reg_write(REG_FAULT, 32'h0);
  endtask

  task automatic apb_hold_steps();
    apb_op_t     ops[$];
    logic [31:0] value;
    int          waits;
    int          ending_edge;
    int          waits_seen[6];
    logic [11:0] first_addr[4] = '{REG_ID, REG_IRQ_ENABLE, REG_TIMING0, REG_STATUS};

    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "traffic before the APB chains");
    apb_shadow_load();

    // write each register and read it back at once
    step("apb_psel held: each writable register written, then read back in the next transfer");
    ops.delete();
    ops.push_back(apb_op(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b0, WAITS_NONE));
    ops.push_back(apb_op(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b0, WAITS_NONE));
    ops.push_back(apb_op(1'b0, REG_STATUS, 32'h0, status_expected(), 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b0, REG_STATUS, 32'h0, status_expected(), 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b0, WAITS_NONE));
    ops.push_back(apb_op(1'b1, REG_IRQ_ENABLE, 32'hFFFF_FF15, 32'h0, 1'b0, WAITS_NONE));
    ops.push_back(apb_op(1'b0, REG_IRQ_ENABLE, 32'h0, 32'h15, 1'b0, WAITS_NONE));
    shadow_irq_enable = 6'h15;
    for (int i = 0; i < 4; i++) begin
      value = random_next(random_state);
      shadow_timing[i] = timing_stored(i, value);
      ops.push_back(apb_op(1'b1, REG_TIMING0 + 12'(4 * i), value, 32'h0, 1'b0, WAITS_NONE));
      ops.push_back(apb_op(1'b0, REG_TIMING0 + 12'(4 * i), 32'h0, shadow_timing[i], 1'b0, WAITS_NONE));
    end
    ops.push_back(apb_op(1'b1, REG_FAULT, 32'hFFFF_FFF0, 32'h0, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b0, REG_FAULT, 32'h0, 32'h000F_1F00, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b1, REG_FAULT, 32'h0005_0A00, 32'h0, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b0, REG_FAULT, 32'h0, 32'h0005_0A00, 1'b0, WAITS_SOME));
    shadow_fault = 32'h0005_0A00;
    for (int i = 0; i < 5; i++) begin
      ops.push_back(apb_op(1'b1, REG_CNT_CRC + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, 1'b0, WAITS_SOME));
      ops.push_back(apb_op(1'b0, REG_CNT_CRC + 12'(4 * i), 32'h0, 32'h0, 1'b0, WAITS_SOME));
      shadow_count[i] = 32'h0;
    end
    ops.push_back(apb_op(1'b1, REG_IRQ_STATUS, 32'h3F, 32'h0, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b0, REG_IRQ_STATUS, 32'h0, 32'h0, 1'b0, WAITS_SOME));
    shadow_irq_status = '0;
    ops.push_back(apb_op(1'b1, REG_CTRL, 32'h0, 32'h0, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b0, REG_CTRL, 32'h0, 32'h0, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b1, REG_CMD, 32'h1, 32'h0, 1'b1, WAITS_SOME));
    ops.push_back(apb_op(1'b0, 12'h01C, 32'h0, 32'h0, 1'b1, WAITS_ANY));
    ops.push_back(apb_op(1'b0, REG_FAULT, 32'h0, 32'h0005_0A00, 1'b0, WAITS_SOME));
    ops.push_back(apb_op(1'b1, 12'h030, 32'hFFFF_FFFF, 32'h0, 1'b1, WAITS_ANY));
    ops.push_back(apb_op(1'b0, REG_IRQ_ENABLE, 32'h0, 32'h15, 1'b0, WAITS_NONE));
    apb_chain(ops, "register pairs", waits);

    // random chains over every register
    for (int chain = 0; chain < 6; chain++) begin
      step($sformatf("apb_psel held: chain %0d of 40 random transfers", chain));
      ops.delete();
      for (int i = 0; i < 40; i++)
        ops.push_back(apb_random_op());
      apb_chain(ops, $sformatf("random chain %0d", chain), waits);
    end
    apb_shadow_restore();
    check_registers("APB chains");

    // start a chain in each of the first cycles after rst_apb_n, released just after or just before an edge
    waits_seen = '{default: -1};
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 4; delay++) begin
        for (int first = 0; first < 4; first++) begin
          rst_apb_n = 1'b0;
          irq_enable_value = 6'h3F;
          #(100.0);
          @(posedge apb_clk);
          if (phase == 0) begin
            #(1.0);
            rst_apb_n = 1'b1;
          end else begin
            #(u_clocks.apb_period_ns - 1.0);
            rst_apb_n = 1'b1;
            @(posedge apb_clk);
          end
          repeat (delay) @(posedge apb_clk);
          ops.delete();
          case (first)
            0: ops.push_back(apb_op(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b0, WAITS_ANY));
            1: ops.push_back(apb_op(1'b1, REG_IRQ_ENABLE, 32'h2A, 32'h0, 1'b0, WAITS_ANY));
            2: ops.push_back(apb_op(1'b0, REG_TIMING0, 32'h0, 32'h0504_0202, 1'b0, WAITS_ANY));
            default: begin
              ops.push_back(apb_op(1'b0, REG_STATUS, 32'h0, status_expected(), 1'b0, WAITS_ANY));
              ops[0].error_allowed = 1'b1;
            end
          endcase
          ops.push_back(apb_op(1'b0, REG_IRQ_ENABLE, 32'h0, first == 1 ? 32'h2A : 32'h3F, 1'b0, WAITS_NONE));
          ops.push_back(apb_op(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b0, WAITS_NONE));
          ops.push_back(apb_op(1'b1, REG_IRQ_ENABLE, 32'h3F, 32'h0, 1'b0, WAITS_NONE));
          ops.push_back(apb_op(1'b0, REG_STATUS, 32'h0, status_expected(), 1'b0, WAITS_SOME));
          ops.push_back(apb_op(1'b0, REG_TIMING3, 32'h0, 32'h0138_0010, 1'b0, WAITS_NONE));
          apb_chain(ops, $sformatf("setup phase in cycle %0d after rst_apb_n (release %s an edge), first access to 0x%03h",
                                   delay, phase == 0 ? "after" : "before", first_addr[first]), waits);
          // expect the first two edges after the release to be ignored
          ending_edge = delay + (phase == 0 ? 1 : 2);
          if (first != 3 && waits != (ending_edge <= 2 ? 3 - ending_edge : 0))
            bench_error($sformatf("APB register access whose setup phase ends at edge %0d after rst_apb_n: %0d wait states, expected %0d",
                                  ending_edge, waits, ending_edge <= 2 ? 3 - ending_edge : 0));
          if (first != 3)
            waits_seen[ending_edge] = waits;
        end
      end
    end
    step($sformatf("first APB register access, setup phase ending at edge 1 to 5 after rst_apb_n: %0d, %0d, %0d, %0d, %0d wait states",
                   waits_seen[1], waits_seen[2], waits_seen[3], waits_seen[4], waits_seen[5]));
    apb_shadow_load();
    apb_shadow_restore();
    check_registers("APB after rst_apb_n");
  endtask

  // capture mode: scan_mode high and scan_en low, every clock from scan_clk
  task automatic capture_switch(bit capture);
    rst_apb_n = 1'b0;
    irq_enable_value = 6'h3F;
    core_reset_assert();
    @(negedge core_clk);
    capture_mode = capture;
    scan_mode = capture;
    #(100.0);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    apb_cycles(6);
  endtask

  task automatic capture_lanes();
    // The lanes are sampled on scan_clk, so their edges sit on the core clock's.
    u_ddr2.set_lanes(period_ns, period_ns, period_ns, 2);
    u_ddr2.lane_offset_ns = '{0.0, 0.0, 0.0};
    u_ddr2.read_latency = random_range(random_state, timing_loaded.wdl + 2, 18);
  endtask

  task automatic capture_steps();
    logic [21:0] blocks[$];
    int          errors_before;

    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "traffic before capture mode");
    step("capture mode: scan_mode 1, scan_en 0, core_clk and apb_clk stopped, scan_clk running");
    capture_switch(1'b1);
    errors_before = errors;
    reg_expect(REG_ID, ID_VALUE, "ID on scan_clk");
    if (errors == errors_before) begin
      reg_write(REG_IRQ_ENABLE, 32'h15);
      reg_expect(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE on scan_clk");
      reg_write(REG_IRQ_ENABLE, 32'h3F);
      for (int epoch = 0; epoch < 2; epoch++) begin
        if (epoch == 1) begin
          step("rst_core_n alone in capture mode, lanes cleared and released with it");
          core_reset(100.0);
          apb_cycles(6);
        end
        bring_up(timing_default());
        capture_lanes();
        blocks.delete();
        for (int i = 0; i < 16; i++) begin
          blocks.push_back(block_address(110 + epoch, i % 8, i));
          push_write(blocks[i], 8'd1);
        end
        foreach (blocks[i])
          push_read(blocks[i], 8'(i));
        quiesce(4000, "reads in capture mode");
        check_registers("capture mode");
      end
    end
    step("back to functional mode");
    capture_switch(1'b0);
    bring_up(timing_default());
    lanes_streaming();
    traffic_run(30, traffic_default());
    quiesce(4000, "traffic after capture mode");
    check_registers("after capture mode");
  endtask

  // each new sequence alone
  task automatic test_alone(string name);
    bring_up(timing_default());
    host_settings(1'b1, 0, 0, 100);
    lanes_streaming();
    case (name)
      "starve":      starve_steps();
      "starve_read": starve_read_steps();
      "short_tras":  short_tras_steps();
      "slot_reuse":  slot_reuse_steps();
      "faw":         faw_steps();
      "open_rows":   open_rows_steps();
      "tras_bound":  tras_bound_steps();
      "apb_hold":    apb_hold_steps();
      default:       capture_steps();
    endcase
  endtask

  // short run for a random start state
  task automatic test_reset_random();
    bring_up(timing_default());
    host_random_settings();
    lanes_streaming();
    traffic_run(40, traffic_default());
    host_settings(1'b1, 0, 0, 100);
    quiesce(4000, "traffic after a random start");
    check_registers("reset_random");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    random_state = random_seed(seed, 1);
    timing_loaded = timing_default();

    // rows that differ from the first in one address bit each
    row_pool[0] = random_range(random_state, 0, 16383);
    for (int i = 1; i < 15; i++)
      row_pool[i] = row_pool[0] ^ (1 << (i - 1));
    u_ddr2.core_period_ns = period_ns;
    u_board.core_period_ns = period_ns;
    case (test_name)
      "workload", "random", "reset_transfer": time_limit_ns = 3.0e6;
      default: time_limit_ns = 2.0e6;
    endcase
    $display("%t test %s, seed %0d, core clock %0.3f ns", $realtime, test_name, seed, period_ns);
    lanes_streaming();

    // both resets from power-on, monitors armed once reset has acted
    #(2.0);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    u_ddr2.armed = 1'b1;
    u_board.armed = 1'b1;
    u_apb.armed = 1'b1;
    #(200.0);
    rst_core_n = 1'b1;
    #(7.3);
    rst_apb_n = 1'b1;
    apb_cycles(6);

    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "order":          test_order();
      "crc":            test_crc();
      "lanes":          test_lanes();
      "refresh":        test_refresh();
      "reset":          test_reset();
      "fault":          test_fault();
      "reset_traffic":  test_reset_traffic();
      "reset_transfer": test_reset_transfer();
      "random":         test_random();
      "reset_random":   test_reset_random();
      "starve", "starve_read", "short_tras", "slot_reuse", "faw", "open_rows", "capture", "tras_bound",
      "apb_hold":       test_alone(test_name);
      default:          bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
