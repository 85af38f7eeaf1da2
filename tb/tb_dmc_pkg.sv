// Bench types, CRC-8 and SEC-DED functions
`timescale 1ns/1ps
package tb_dmc_pkg;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_CMD          = 12'h014;
  localparam logic [11:0] REG_FAULT        = 12'h018;
  localparam logic [11:0] REG_TIMING0      = 12'h020;
  localparam logic [11:0] REG_TIMING1      = 12'h024;
  localparam logic [11:0] REG_TIMING2      = 12'h028;
  localparam logic [11:0] REG_TIMING3      = 12'h02C;
  localparam logic [11:0] REG_CNT_CRC      = 12'h040;
  localparam logic [11:0] REG_CNT_RECHECK  = 12'h044;
  localparam logic [11:0] REG_CNT_CORR     = 12'h048;
  localparam logic [11:0] REG_CNT_UNCORR   = 12'h04C;
  localparam logic [11:0] REG_CNT_LANE_OVF = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h444D_4331;

  // requests the queue holds in this build
  localparam int QUEUE_DEPTH = 24;

  // register fields
  localparam logic [31:0] CTRL_LOAD  = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_STARTED   = 1;
  localparam int STATUS_CRC_FATAL = 2;
  localparam int STATUS_CKE       = 3;

  localparam int IRQ_CRC_ENTRY   = 0;
  localparam int IRQ_CRC_RECHECK = 1;
  localparam int IRQ_ECC_CORR    = 2;
  localparam int IRQ_ECC_UNCORR  = 3;
  localparam int IRQ_LANE_OVF    = 4;
  localparam int IRQ_WR_LAST     = 5;

  localparam int FAULT_DATA1 = 0;
  localparam int FAULT_DATA2 = 1;
  localparam int FAULT_ROW   = 2;
  localparam int FAULT_COL   = 3;

  // CMD operations
  localparam int OP_PREA   = 1;
  localparam int OP_REF    = 2;
  localparam int OP_MRS    = 3;
  localparam int OP_CKE_HI = 4;
  localparam int OP_CKE_LO = 5;

  // DRAM commands as the device model names them
  typedef enum int {
    DRAM_NONE, DRAM_ACT, DRAM_RD, DRAM_WR, DRAM_PRE, DRAM_PREA, DRAM_REF, DRAM_MRS, DRAM_CKE_HI, DRAM_CKE_LO
  } dram_op_t;

  // request bursts seen at the DRAM
  typedef struct {
    bit          write;
    bit          start;
    int          serial;
    logic [21:0] block;
    int          burst;
    bit          misdirected;
    longint      cycle;
  } group_event_t;

  typedef struct {
    int      serial;
    realtime last_sample;
  } group_done_t;

  // one command on the pins, as the device model decoded it
  typedef struct {
    longint   cycle;
    dram_op_t op;
    int       bank;
    int       addr;
  } command_record_t;

  // one host word of write data as the PHY bus carried it
  typedef struct {
    int          serial;
    int          word;
    logic [63:0] data;
  } write_seen_t;

  // host read statuses
  localparam logic [1:0] ST_OK     = 2'd0;
  localparam logic [1:0] ST_CORR   = 2'd1;
  localparam logic [1:0] ST_UNCORR = 2'd2;

  // core timing copy
  typedef struct {
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_rrd;
    int t_faw;
    int t_rtw;
    int t_wtr;
    int t_rtp;
    int t_wr;
    int t_mrd;
    int wdl;
    int t_rfc;
    int t_refi;
  } timing_t;

  function automatic timing_t timing_default();
    /* verilator no_inline_task */
    timing_t timing;
    timing.t_rcd  = 2;
    timing.t_rp   = 2;
    timing.t_ras  = 4;
    timing.t_rc   = 5;
    timing.t_rrd  = 1;
    timing.t_faw  = 4;
    timing.t_rtw  = 3;
    timing.t_wtr  = 4;
    timing.t_rtp  = 2;
    timing.t_wr   = 5;
    timing.t_mrd  = 1;
    timing.wdl    = 4;
    timing.t_rfc  = 16;
    timing.t_refi = 312;
    return timing;
  endfunction

  // pack the timing fields as the registers hold them
  function automatic logic [31:0] timing_register(timing_t timing, int index);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = '0;
    case (index)
      0: begin
        value[3:0]   = 4'(timing.t_rcd);
        value[11:8]  = 4'(timing.t_rp);
        value[20:16] = 5'(timing.t_ras);
        value[28:24] = 5'(timing.t_rc);
      end
      1: begin
        value[3:0]   = 4'(timing.t_rrd);
        value[12:8]  = 5'(timing.t_faw);
        value[19:16] = 4'(timing.t_rtw);
        value[27:24] = 4'(timing.t_wtr);
      end
      2: begin
        value[3:0]   = 4'(timing.t_rtp);
        value[11:8]  = 4'(timing.t_wr);
        value[19:16] = 4'(timing.t_mrd);
        value[27:24] = 4'(timing.wdl);
      end
      default: begin
        value[7:0]   = 8'(timing.t_rfc);
        value[27:16] = 12'(timing.t_refi);
      end
    endcase
    return value;
  endfunction

  // bench verdict
  int errors = 0;
  int notes = 0;

  function automatic void bench_error(string text);
    errors++;
    $display("%t BENCH ERROR %s", $realtime, text);
  endfunction

  function automatic void bench_note(string text);
    notes++;
    $display("%t note: %s", $realtime, text);
  endfunction

  // request CRC, AUTOSAR CRC-8 most significant bit first
  function automatic logic [7:0] crc8_update(logic [7:0] crc, logic [7:0] data);
    /* verilator no_inline_task */
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      if (value[7])
        value = {value[6:0], 1'b0} ^ 8'h2F;
      else
        value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [7:0] request_crc(logic write, logic [7:0] id, logic [21:0] addr);
    /* verilator no_inline_task */
    logic [7:0] crc;
    crc = 8'hFF;
    crc = crc8_update(crc, {7'b0, write});
    crc = crc8_update(crc, id);
    crc = crc8_update(crc, {2'b00, addr[21:16]});
    crc = crc8_update(crc, addr[15:8]);
    crc = crc8_update(crc, addr[7:0]);
    return crc ^ 8'hFF;
  endfunction

  // check value of the CRC profile over "123456789"
  function automatic logic [7:0] crc8_check_value();
    /* verilator no_inline_task */
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 0; i < 9; i++)
      crc = crc8_update(crc, 8'(8'h31 + i));
    return crc ^ 8'hFF;
  endfunction

  // block address fields
  function automatic logic [21:0] block_address(int row, int bank, int column_block);
    /* verilator no_inline_task */
    return {14'(row), 3'(bank), 5'(column_block)};
  endfunction

  function automatic int block_row(logic [21:0] block);
    /* verilator no_inline_task */
    return int'(block[21:8]);
  endfunction

  function automatic int block_bank(logic [21:0] block);
    /* verilator no_inline_task */
    return int'(block[7:5]);
  endfunction

  function automatic int block_column(logic [21:0] block);
    /* verilator no_inline_task */
    return int'(block[4:0]);
  endfunction

  // xorshift generator, one state per agent
  function automatic logic [31:0] random_next(ref logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    if (value == 0)
      value = 32'h2545_F491;
    state = value;
    return value;
  endfunction

  function automatic int random_range(ref logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = random_next(state);
    if (high <= low)
      return low;
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(ref logic [31:0] state, input int percent);
    return random_range(state, 0, 99) < percent;
  endfunction

  function automatic logic [63:0] random_word(ref logic [31:0] state);
    logic [31:0] high;
    high = random_next(state);
    return {high, random_next(state)};
  endfunction

  function automatic logic [31:0] random_seed(int seed, int salt);
    /* verilator no_inline_task */
    logic [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 ^ 32'(salt) * 32'h85EB_CA6B ^ 32'h1234_5678;
    if (state == 0)
      state = 32'h1;
    void'(random_next(state));
    return state;
  endfunction

  // SEC-DED code over data and address
  `include "ref_ecc_tables.svh"

  function automatic logic [7:0] ecc_data_column(int index);
    /* verilator no_inline_task */
    return REF_ECC_DATA_COLUMNS[index];
  endfunction

  function automatic logic [7:0] ecc_address_column(int position, int index);
    /* verilator no_inline_task */
    return REF_ECC_ADDRESS_COLUMNS[position][index];
  endfunction

  // check bits of one beat at its full DRAM address
  function automatic logic [7:0] ecc_check_bits(logic [15:0] data, logic [26:0] address);
    /* verilator no_inline_task */
    logic [7:0] check;
    int position;
    check = '0;
    position = int'(address[2:0]);
    for (int i = 0; i < 16; i++)
      if (data[i])
        check ^= ecc_data_column(i);
    for (int i = 0; i < 27; i++)
      if (address[i])
        check ^= ecc_address_column(position, i);
    return check;
  endfunction

  // syndrome column of bit b of the 24-bit stored beat, lane 0 first
  function automatic logic [7:0] ecc_beat_column(int bit_index);
    /* verilator no_inline_task */
    if (bit_index < 16)
      return ecc_data_column(bit_index);
    return 8'(1 << (bit_index - 16));
  endfunction

endpackage
