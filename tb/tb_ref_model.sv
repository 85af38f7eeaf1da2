// Reference model of the block
`timescale 1ns/1ps
module tb_ref_model;
  import tb_dmc_pkg::*;

  typedef struct {
    int           serial;
    bit           write;
    logic [21:0]  block;
    logic [7:0]   id;
    longint       accepted;
    bit           issued;
    int           group;
    logic [511:0] data;
    int           words;
    longint       words_complete;
    logic [1:0]   word0_status;
    logic [15:0]  word0_flip;
    bit           poisoned;
    int           source;
    logic [3:0]   misdirected;
  } entry_t;

  entry_t      entries[int];
  int          next_serial = 0;
  int          block_last_write[logic [21:0]];
  int          pending[$];
  int          owed_writes[$];
  int          returning[$];
  int          group_entry[int];

  // CRC failure on entry
  bit          fatal = 1'b0;
  longint      fatal_cycle = 0;
  int          discarded = 0;

  // registers as the block must show them
  int          cnt_crc = 0;
  int          cnt_recheck = 0;
  int          cnt_corr = 0;
  int          cnt_uncorr = 0;
  int          cnt_lane_ovf = 0;
  logic [5:0]  irq_expected = '0;

  // status of word 0 of the next write, from FAULT.DATA1 or DATA2
  logic [1:0]  next_write_word0_status = ST_OK;
  logic [15:0] next_write_word0_flip = '0;
  int          write_words_seen = 0;

  // words no longer line up with their bursts after an elastic-buffer overflow
  bit          lane_overflowed = 1'b0;

  // figures
  int          reads_accepted = 0;
  int          writes_accepted = 0;
  int          reads_returned = 0;
  int          writes_issued = 0;

  function automatic void reset_epoch();
    entries.delete();
    block_last_write.delete();
    pending.delete();
    owed_writes.delete();
    returning.delete();
    group_entry.delete();
    fatal = 1'b0;
    fatal_cycle = 0;
    lane_overflowed = 1'b0;
    cnt_crc = 0;
    cnt_recheck = 0;
    cnt_corr = 0;
    cnt_uncorr = 0;
    cnt_lane_ovf = 0;
    irq_expected = '0;
    next_write_word0_status = ST_OK;
    next_write_word0_flip = '0;
  endfunction

  function automatic void clear_counters();
    cnt_crc = 0;
    cnt_recheck = 0;
    cnt_corr = 0;
    cnt_uncorr = 0;
    cnt_lane_ovf = 0;
  endfunction

  function automatic int saturate(int value);
    /* verilator no_inline_task */
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  function automatic bit quiet();
    return pending.size() == 0 && owed_writes.size() == 0 && returning.size() == 0;
  endfunction

  function automatic int words_owed();
    if (owed_writes.size() == 0)
      return 0;
    return 8 * owed_writes.size() - entries[owed_writes[0]].words;
  endfunction

  function automatic int pending_count();
    return pending.size();
  endfunction

  function automatic int returning_count();
    return returning.size();
  endfunction

  function automatic int outstanding();
    return pending.size() + returning.size();
  endfunction

  // a request taken at the host port
  function automatic void request(bit write, logic [21:0] addr, logic [7:0] id, logic [7:0] crc, longint cycle);
    entry_t entry;
    int writes_waiting;

    if (fatal) begin
      if (cycle == fatal_cycle + 1) begin
        discarded++;
        bench_note($sformatf("%s of 0x%06h taken in the cycle after the failing request, to be discarded",
                             write ? "write" : "read", addr));
      end else begin
        bench_error($sformatf("request taken %0d cycles after a CRC failure", cycle - fatal_cycle));
      end
      return;
    end
    if (crc != request_crc(write, id, addr)) begin
      fatal = 1'b1;
      fatal_cycle = cycle;
      cnt_crc++;
      irq_expected[IRQ_CRC_ENTRY] = 1'b1;
      return;
    end

    entry.serial = ++next_serial;
    entry.write = write;
    entry.block = addr;
    entry.id = id;
    entry.accepted = cycle;
    entry.issued = 1'b0;
    entry.group = 0;
    entry.data = '0;
    entry.words = 0;
    entry.words_complete = 0;
    entry.word0_status = ST_OK;
    entry.word0_flip = '0;
    entry.poisoned = 1'b0;
    entry.source = -1;
    entry.misdirected = '0;
    if (write) begin
      entry.word0_status = next_write_word0_status;
      entry.word0_flip = next_write_word0_flip;
      next_write_word0_status = ST_OK;
      next_write_word0_flip = '0;
      block_last_write[addr] = entry.serial;
      owed_writes.push_back(entry.serial);
      writes_accepted++;
    end else begin
      if (block_last_write.exists(addr))
        entry.source = block_last_write[addr];
      reads_accepted++;
    end
    entries[entry.serial] = entry;
    pending.push_back(entry.serial);

    // room in the queue and the write buffer
    if (pending.size() > QUEUE_DEPTH)
      bench_error($sformatf("%0d requests wait in the queue, more than %0d", pending.size(), QUEUE_DEPTH));
    writes_waiting = 0;
    foreach (pending[i])
      if (entries[pending[i]].write)
        writes_waiting++;
    if (writes_waiting > 32)
      bench_error($sformatf("%0d writes hold data, more than 32", writes_waiting));
  endfunction

  // a write-data word taken at the host port
  function automatic void write_word(logic [63:0] data, bit last, longint cycle);
    int serial;
    int index;
    if (owed_writes.size() == 0) begin
      bench_error("write-data word taken that no accepted write owes");
      return;
    end
    serial = owed_writes[0];
    index = entries[serial].words;
    entries[serial].data[64 * index +: 64] = data;
    if (last != (index == 7))
      irq_expected[IRQ_WR_LAST] = 1'b1;
    entries[serial].words++;
    if (entries[serial].words == 8) begin
      entries[serial].words_complete = cycle;
      void'(owed_writes.pop_front());
    end
  endfunction

  // first burst of a request seen at the DRAM
  function automatic void group_start(bit write, logic [21:0] block, int group, int burst, bit misdirected, longint cycle);
    int index;
    int serial;
    index = -1;
    foreach (pending[i]) begin
      if (entries[pending[i]].block == block) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      bench_error($sformatf("%s of block 0x%06h at the DRAM with no such request waiting", write ? "WR" : "RD", block));
      return;
    end
    if (entries[pending[index]].write != write) begin
      bench_error($sformatf("%s of block 0x%06h issued ahead of an older %s of that block",
                            write ? "WR" : "RD", block, write ? "read" : "write"));
      index = -1;
      foreach (pending[i]) begin
        if (entries[pending[i]].block == block && entries[pending[i]].write == write) begin
          index = i;
          break;
        end
      end
      if (index < 0)
        return;
    end
    serial = pending[index];

    if (!write) begin
      for (int i = 0; i < index; i++)
        if (!entries[pending[i]].write && entries[pending[i]].id == entries[serial].id)
          bench_error($sformatf("read of 0x%06h ID %0d issued ahead of an older read with the same ID",
                                block, entries[serial].id));
    end else if (entries[serial].words != 8 || entries[serial].words_complete >= cycle) begin
      bench_error($sformatf("WR of block 0x%06h issued before its eight words were taken", block));
    end

    entries[serial].issued = 1'b1;
    entries[serial].group = group;
    group_entry[group] = serial;
    pending.delete(index);
    if (write) begin
      writes_issued++;
      if (misdirected)
        entries[serial].poisoned = 1'b1;
    end else begin
      returning.push_back(serial);
      if (returning.size() > 32)
        bench_error($sformatf("%0d reads hold return slots, more than 32", returning.size()));
      if (misdirected)
        entries[serial].misdirected[burst] = 1'b1;
    end
  endfunction

  // a later burst of a request went to the wrong address
  function automatic void group_misdirected(int group, int burst);
    int serial;
    if (!group_entry.exists(group))
      return;
    serial = group_entry[group];
    if (!entries.exists(serial))
      return;
    if (entries[serial].write)
      entries[serial].poisoned = 1'b1;
    else
      entries[serial].misdirected[burst] = 1'b1;
  endfunction

  // write data on the PHY bus against the host's words
  function automatic void write_seen(int group, int word, logic [63:0] data);
    int serial;
    logic [63:0] expected;
    if (!group_entry.exists(group))
      return;
    serial = group_entry[group];
    if (!entries.exists(serial) || !entries[serial].write)
      return;
    expected = entries[serial].data[64 * word +: 64];
    if (word == 0)
      expected[15:0] ^= entries[serial].word0_flip;
    write_words_seen++;
    if (data !== expected)
      bench_error($sformatf("PHY: write word %0d of block 0x%06h is 0x%016h, expected 0x%016h",
                            word, entries[serial].block, data, expected));
  endfunction

  // read responses in the order of their first bursts
  function automatic int response_next();
    if (returning.size() == 0)
      return -1;
    return returning[0];
  endfunction

  function automatic logic [7:0] response_id(int serial);
    return entries[serial].id;
  endfunction

  function automatic int response_group(int serial);
    return entries[serial].group;
  endfunction

  function automatic void word_status(int serial, int word, output bit known, output logic [1:0] status,
                                      output bit data_known);
    int source;
    known = 1'b0;
    status = ST_OK;
    data_known = 1'b0;
    source = entries[serial].source;
    if (lane_overflowed || entries[serial].misdirected[word / 2]) begin
      known = 1'b1;
      status = ST_UNCORR;
      return;
    end
    if (source < 0 || !entries.exists(source) || entries[source].poisoned)
      return;
    known = 1'b1;
    status = word == 0 ? entries[source].word0_status : ST_OK;
    data_known = status != ST_UNCORR;
  endfunction

  // expected word, with the worst status of the request on the eighth
  function automatic void expected_word(int serial, int word, output bit data_known, output logic [63:0] data,
                                        output bit status_known, output logic [1:0] status);
    int source;
    bit known;
    bit word_data_known;
    logic [1:0] word_status_value;
    word_status(serial, word, status_known, status, data_known);
    source = entries[serial].source;
    data = (source >= 0 && entries.exists(source)) ? entries[source].data[64 * word +: 64] : '0;
    if (word == 7) begin
      for (int w = 0; w < 7; w++) begin
        word_status(serial, w, known, word_status_value, word_data_known);
        if (!known && status != ST_UNCORR)
          status_known = 1'b0;
        if (known && word_status_value > status)
          status = word_status_value;
      end
      if (status == ST_UNCORR)
        status_known = 1'b1;
    end
  endfunction

  function automatic void response_done(int serial);
    void'(returning.pop_front());
    group_entry.delete(entries[serial].group);
    entries.delete(serial);
    reads_returned++;
  endfunction

  // counters from the statuses that left the host port
  function automatic void word_returned(logic [1:0] status);
    if (status == ST_CORR) begin
      cnt_corr++;
      irq_expected[IRQ_ECC_CORR] = 1'b1;
    end
    if (status == ST_UNCORR) begin
      cnt_uncorr++;
      irq_expected[IRQ_ECC_UNCORR] = 1'b1;
    end
  endfunction

  function automatic void recheck_mismatches(int count);
    if (count <= 0)
      return;
    cnt_recheck += count;
    irq_expected[IRQ_CRC_RECHECK] = 1'b1;
  endfunction

endmodule
