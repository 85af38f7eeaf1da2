-- Request and command messages

const
  ENTRIES: 2;
  RETURN_SLOTS: 2;
  ADDRESSES: 2;
  BANKS: 1;
  ROWS: 2;
  IDS: 2;
  BURSTS: 2;
  COMMAND_DEPTH: 1;
  HOST_WRITES: 2;

type
  entry_t: scalarset(ENTRIES);
  id_t: scalarset(IDS);
  address_t: 0..ADDRESSES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  value_t: 0..1;
  burst_t: 0..BURSTS-1;
  count_t: 0..BURSTS;
  slot_t: 0..RETURN_SLOTS-1;
  slot_count_t: 0..RETURN_SLOTS;
  rank_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  order_t: 0..ENTRIES+RETURN_SLOTS;
  command_index_t: 0..COMMAND_DEPTH-1;
  command_count_t: 0..COMMAND_DEPTH;
  host_write_t: 0..HOST_WRITES-1;
  host_write_count_t: 0..HOST_WRITES;
  command_kind_t: enum { ACT, PRE, PREA, RD, WR, REF };

  -- The value of a write, the value that a read expects and the order of a
  -- read among the outstanding reads of its ID exist only in the model. The
  -- value travels with the request so that the write intake can check the
  -- pairing of words and requests.
  request_r: record
    write: boolean;
    address: address_t;
    id: id_t;
    value: value_t;
    crc_ok: boolean;
  end;

  entry_r: record
    valid: boolean;
    write: boolean;
    address: address_t;
    id: id_t;
    rank: rank_t;
    words: count_t;
    bursts: count_t;
    value: value_t;
    expected: value_t;
    order: order_t;
  end;

  write_slot_r: record
    owned: boolean;
    address: address_t;
    filled: count_t;
    words: array[burst_t] of value_t;
  end;

  command_r: record
    kind: command_kind_t;
    bank: bank_t;
    row: row_t;
    address: address_t;
    burst: burst_t;
    entry: entry_t;
  end;

  return_slot_r: record
    owned: boolean;
    id: id_t;
    address: address_t;
    expected: value_t;
    order: order_t;
    filled: count_t;
    words: array[burst_t] of value_t;
  end;

var
  -- host
  host_writes: array[host_write_t] of value_t;
  host_write_count: host_write_count_t;
  host_words_sent: count_t;
  marked_sent: boolean;
  shadow: array[address_t] of value_t;

  -- request intake
  stage: request_r;
  stage_full: boolean;
  crc_failed: boolean;
  late_window: boolean;

  -- queue and write buffer
  queue: array[entry_t] of entry_r;
  write_buffer: array[entry_t] of write_slot_r;

  -- scheduler
  open: array[bank_t] of boolean;
  open_row: array[bank_t] of row_t;
  in_progress: boolean;
  progress_entry: entry_t;
  refresh_due: boolean;
  banks_unknown: boolean;
  commands: array[command_index_t] of command_r;
  command_count: command_count_t;

  -- DRAM
  dram_open: array[bank_t] of boolean;
  dram_row: array[bank_t] of row_t;
  memory: array[address_t] of array[burst_t] of value_t;

  -- return buffer
  slots: array[slot_t] of return_slot_r;
  slot_head: slot_t;
  slot_count: slot_count_t;

-- address map
function bank_of(address: address_t): bank_t;
begin
  return 0;
end;

function row_of(address: address_t): row_t;
begin
  if address = 1 then
    return 1;
  end;
  return 0;
end;

-- queue tables
function valid_count(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for f: entry_t do
    if queue[f].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function hazard(e: entry_t): boolean;
begin
  return exists f: entry_t do
    f != e & queue[f].valid & queue[f].rank < queue[e].rank
    & (queue[f].address = queue[e].address
       | (!queue[e].write & !queue[f].write & queue[f].id = queue[e].id
          & queue[f].bursts = 0))
  end;
end;

-- Every command of a write waits for its data, so that a write without
-- data never opens or closes a row that younger requests are using.
function eligible(e: entry_t): boolean;
begin
  return !hazard(e) & (!queue[e].write | queue[e].words = BURSTS);
end;

function needs_precharge(e: entry_t): boolean;
var bank: bank_t;
begin
  bank := bank_of(queue[e].address);
  return open[bank] & open_row[bank] != row_of(queue[e].address);
end;

-- The oldest entry, when eligible, holds its bank against younger entries.
function oldest_in_bank(e: entry_t): boolean;
begin
  return exists o: entry_t do
    o != e & queue[o].valid & queue[o].rank = 0 & eligible(o)
    & bank_of(queue[o].address) = bank_of(queue[e].address)
  end;
end;

function oldest_needs_precharge(): boolean;
begin
  return exists o: entry_t do
    queue[o].valid & queue[o].rank = 0 & needs_precharge(o)
  end;
end;

-- While it waits for a PRE, no younger request starts its first burst
-- in that bank.
function bank_held(e: entry_t): boolean;
begin
  return oldest_in_bank(e) & oldest_needs_precharge();
end;

-- While it hits the open row, no younger entry precharges the bank.
function row_held(e: entry_t): boolean;
begin
  return oldest_in_bank(e) & open[bank_of(queue[e].address)] & !oldest_needs_precharge();
end;

function write_owed(): boolean;
begin
  return exists f: entry_t do
    queue[f].valid & queue[f].write & queue[f].words < BURSTS
  end;
end;

function reads_outstanding(id: id_t): order_t;
var count: order_t;
begin
  count := 0;
  for f: entry_t do
    if queue[f].valid & !queue[f].write & queue[f].bursts = 0 then
      if queue[f].id = id then
        count := count + 1;
      end;
    end;
  end;
  for s: slot_t do
    if slots[s].owned then
      if slots[s].id = id then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function commands_free(): boolean;
begin
  return command_count < COMMAND_DEPTH;
end;

-- message queues
procedure send(kind: command_kind_t; bank: bank_t; e: entry_t);
var command: command_r;
begin
  undefine command;
  command.kind := kind;
  command.bank := bank;
  if kind = ACT | kind = RD | kind = WR then
    command.row := row_of(queue[e].address);
  end;
  if kind = RD | kind = WR then
    command.address := queue[e].address;
    command.burst := queue[e].bursts;
  end;
  if kind = WR then
    command.entry := e;
  end;
  commands[command_count] := command;
  command_count := command_count + 1;
end;

procedure send_all(kind: command_kind_t);
var command: command_r;
begin
  undefine command;
  command.kind := kind;
  commands[command_count] := command;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: command_index_t do
    if i < COMMAND_DEPTH - 1 then
      commands[i] := commands[i + 1];
    end;
  end;
  undefine commands[COMMAND_DEPTH - 1];
  command_count := command_count - 1;
end;

procedure pop_host_write();
begin
  for i: host_write_t do
    if i + 1 < host_write_count then
      host_writes[i] := host_writes[i + 1];
    else
      undefine host_writes[i];
    end;
  end;
  host_write_count := host_write_count - 1;
end;

-- entry release
procedure retire(e: entry_t);
begin
  for f: entry_t do
    if queue[f].valid & queue[f].rank > queue[e].rank then
      queue[f].rank := queue[f].rank - 1;
    end;
  end;
  undefine queue[e];
  queue[e].valid := false;
  in_progress := false;
  undefine progress_entry;
end;

procedure reset_block();
begin
  undefine stage;
  stage_full := false;
  crc_failed := false;
  late_window := false;
  for e: entry_t do
    undefine queue[e];
    queue[e].valid := false;
    undefine write_buffer[e];
    write_buffer[e].owned := false;
  end;
  for b: bank_t do
    open[b] := false;
    undefine open_row[b];
  end;
  in_progress := false;
  undefine progress_entry;
  refresh_due := false;
  banks_unknown := true;
  undefine commands;
  command_count := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].owned := false;
  end;
  slot_head := 0;
  slot_count := 0;
end;

startstate "power-up"
begin
  reset_block();
  undefine host_writes;
  host_write_count := 0;
  host_words_sent := 0;
  marked_sent := false;
  for a: address_t do
    shadow[a] := 0;
    for k: burst_t do
      memory[a][k] := 0;
    end;
  end;
  for b: bank_t do
    dram_open[b] := false;
    undefine dram_row[b];
  end;
end;

-- host requests
ruleset address: address_t; id: id_t do
  rule "host sends read"
    !crc_failed & !stage_full
  ==>
  begin
    undefine stage;
    stage_full := true;
    stage.write := false;
    stage.address := address;
    stage.id := id;
    stage.crc_ok := true;
  end;
end;

-- Only one write ever carries the value 1 and every other write carries 0.
-- A read that returns the wrong write's data then shows up in the run where
-- that write is the marked one, at far fewer states than free values.
ruleset address: address_t; value: value_t do
  rule "host sends write"
    !crc_failed & !stage_full & host_write_count < HOST_WRITES
    & (value = 0 | !marked_sent)
  ==>
  begin
    undefine stage;
    stage_full := true;
    stage.write := true;
    stage.address := address;
    stage.value := value;
    stage.crc_ok := true;
    host_writes[host_write_count] := value;
    host_write_count := host_write_count + 1;
    if value = 1 then
      marked_sent := true;
    end;
  end;
end;

-- The fields of a request with a CRC error are not used, except that the
-- host still owes words for it when it sent a write.
ruleset write: boolean do
  rule "host sends request with CRC error"
    !crc_failed & !stage_full & (!write | host_write_count < HOST_WRITES)
  ==>
  begin
    undefine stage;
    stage_full := true;
    stage.write := write;
    stage.crc_ok := false;
    if write then
      host_writes[host_write_count] := 0;
      host_write_count := host_write_count + 1;
    end;
  end;

  -- Before host_req_ready falls, one more request can be taken. It is
  -- discarded without execution or response.
  rule "host sends request after the failing one"
    late_window & (!write | host_write_count < HOST_WRITES)
  ==>
  begin
    late_window := false;
    if write then
      host_writes[host_write_count] := 0;
      host_write_count := host_write_count + 1;
    end;
  end;
end;

-- The host offers the words of its writes in the order it sent them. The
-- block takes a word only while a write in the queue still lacks one.
rule "host sends write word"
  host_write_count > 0 & write_owed()
==>
var e: entry_t;
    best: rank_t;
    value: value_t;
begin
  value := host_writes[0];
  best := ENTRIES - 1;
  for f: entry_t do
    if queue[f].valid & queue[f].write & queue[f].words < BURSTS then
      if queue[f].rank <= best then
        e := f;
        best := queue[f].rank;
      end;
    end;
  end;
  assert "write word for a slot without owner"
    write_buffer[e].owned & write_buffer[e].filled = queue[e].words;
  assert "write word paired with the wrong request" value = queue[e].value;
  write_buffer[e].words[write_buffer[e].filled] := value;
  write_buffer[e].filled := write_buffer[e].filled + 1;
  queue[e].words := queue[e].words + 1;
  host_words_sent := host_words_sent + 1;
  if host_words_sent = BURSTS then
    pop_host_write();
    host_words_sent := 0;
  end;
end;

-- CRC check on entry
rule "intake drops request"
  stage_full & !stage.crc_ok
==>
begin
  crc_failed := true;
  late_window := true;
  undefine stage;
  stage_full := false;
end;

ruleset e: entry_t do
  rule "intake accepts request"
    stage_full & stage.crc_ok & !queue[e].valid & !write_buffer[e].owned
  ==>
  var request: request_r;
  begin
    request := stage;
    undefine stage;
    stage_full := false;
    undefine queue[e];
    queue[e].valid := true;
    queue[e].write := request.write;
    queue[e].address := request.address;
    queue[e].rank := valid_count() - 1;
    queue[e].bursts := 0;
    if request.write then
      queue[e].words := 0;
      queue[e].value := request.value;
      assert "write-buffer slot with two owners" !write_buffer[e].owned;
      undefine write_buffer[e];
      write_buffer[e].owned := true;
      write_buffer[e].address := request.address;
      write_buffer[e].filled := 0;
      shadow[request.address] := request.value;
    else
      queue[e].id := request.id;
      queue[e].words := BURSTS;
      queue[e].expected := shadow[request.address];
      queue[e].order := reads_outstanding(request.id) - 1;
    end;
  end;
end;

-- scheduler
ruleset e: entry_t do
  rule "schedule ACT"
    queue[e].valid & queue[e].bursts = 0 & eligible(e) & !refresh_due
    & !banks_unknown & !open[bank_of(queue[e].address)] & commands_free()
  ==>
  var bank: bank_t;
  begin
    bank := bank_of(queue[e].address);
    open[bank] := true;
    open_row[bank] := row_of(queue[e].address);
    send(ACT, bank, e);
  end;

  rule "schedule PRE"
    queue[e].valid & queue[e].bursts = 0 & eligible(e) & !refresh_due
    & needs_precharge(e) & !row_held(e) & commands_free()
    & !(in_progress & bank_of(queue[progress_entry].address)
                      = bank_of(queue[e].address))
  ==>
  var bank: bank_t;
  begin
    bank := bank_of(queue[e].address);
    open[bank] := false;
    undefine open_row[bank];
    send(PRE, bank, e);
  end;

  rule "schedule first burst"
    queue[e].valid & queue[e].bursts = 0 & eligible(e) & !refresh_due
    & !in_progress & open[bank_of(queue[e].address)]
    & !needs_precharge(e) & !bank_held(e)
    & (queue[e].write | slot_count < RETURN_SLOTS) & commands_free()
  ==>
  var tail: slot_t;
  begin
    if queue[e].write then
      send(WR, bank_of(queue[e].address), e);
    else
      send(RD, bank_of(queue[e].address), e);
      tail := (slot_head + slot_count) % RETURN_SLOTS;
      assert "return slot with two owners" !slots[tail].owned;
      undefine slots[tail];
      slots[tail].owned := true;
      slots[tail].id := queue[e].id;
      slots[tail].address := queue[e].address;
      slots[tail].expected := queue[e].expected;
      slots[tail].order := queue[e].order;
      slots[tail].filled := 0;
      slot_count := slot_count + 1;
    end;
    queue[e].bursts := 1;
    if BURSTS = 1 then
      retire(e);
    else
      in_progress := true;
      progress_entry := e;
    end;
  end;

  rule "schedule next burst"
    in_progress & progress_entry = e & commands_free()
  ==>
  begin
    assert "burst without its row open" open[bank_of(queue[e].address)]
      & open_row[bank_of(queue[e].address)] = row_of(queue[e].address);
    if queue[e].write then
      send(WR, bank_of(queue[e].address), e);
    else
      send(RD, bank_of(queue[e].address), e);
    end;
    queue[e].bursts := queue[e].bursts + 1;
    if queue[e].bursts = BURSTS then
      retire(e);
    end;
  end;
end;

-- refresh
rule "refresh falls due"
  !refresh_due
==>
begin
  refresh_due := true;
end;

rule "schedule PREA"
  commands_free()
  & (banks_unknown
     | (refresh_due & !in_progress & exists b: bank_t do open[b] end))
==>
begin
  for b: bank_t do
    open[b] := false;
    undefine open_row[b];
  end;
  banks_unknown := false;
  send_all(PREA);
end;

rule "schedule REF"
  refresh_due & !in_progress & !banks_unknown & commands_free()
  & forall b: bank_t do !open[b] end
==>
begin
  refresh_due := false;
  send_all(REF);
end;

-- DRAM
rule "DRAM takes command"
  command_count > 0
==>
var command: command_r;
    slot: slot_t;
    found: boolean;
begin
  command := commands[0];
  pop_command();
  switch command.kind
  case ACT:
    assert "ACT to an open bank" !dram_open[command.bank];
    dram_open[command.bank] := true;
    dram_row[command.bank] := command.row;
  case PRE:
    dram_open[command.bank] := false;
    undefine dram_row[command.bank];
  case PREA:
    for b: bank_t do
      dram_open[b] := false;
      undefine dram_row[b];
    end;
  case REF:
    assert "REF with a bank open" forall b: bank_t do !dram_open[b] end;
  case RD:
    assert "RD without its row open"
      dram_open[command.bank] & dram_row[command.bank] = command.row;
    -- The read path pairs each burst of data with the oldest return slot
    -- still waiting for data, as its issued-burst record does.
    found := false;
    for i: slot_t do
      if !found & i < slot_count then
        slot := (slot_head + i) % RETURN_SLOTS;
        if slots[slot].filled < BURSTS then
          found := true;
        end;
      end;
    end;
    assert "read data with no burst outstanding" found;
    assert "read data for the wrong burst" slots[slot].filled = command.burst;
    assert "read data from the wrong address"
      slots[slot].address = command.address;
    slots[slot].words[command.burst] := memory[command.address][command.burst];
    slots[slot].filled := slots[slot].filled + 1;
  case WR:
    assert "WR without its row open"
      dram_open[command.bank] & dram_row[command.bank] = command.row;
    assert "WR data from a slot it does not own"
      write_buffer[command.entry].owned
      & write_buffer[command.entry].address = command.address
      & write_buffer[command.entry].filled = BURSTS;
    memory[command.address][command.burst]
      := write_buffer[command.entry].words[command.burst];
    if command.burst = BURSTS - 1 then
      undefine write_buffer[command.entry];
      write_buffer[command.entry].owned := false;
    end;
  end;
end;

-- host return
-- The host takes the words of the head slot once all have arrived, since
-- the word-by-word drain changes no order.
rule "host takes return words"
  slot_count > 0 & slots[slot_head].owned & slots[slot_head].filled = BURSTS
==>
var head: slot_t;
begin
  head := slot_head;
  for k: burst_t do
    assert "read returned the wrong data" slots[head].words[k] = slots[head].expected;
  end;
  assert "same-ID reads returned out of order" slots[head].order = 0;
  for f: entry_t do
    if queue[f].valid & !queue[f].write & queue[f].bursts = 0 then
      if queue[f].id = slots[head].id then
        queue[f].order := queue[f].order - 1;
      end;
    end;
  end;
  for s: slot_t do
    if s != head & slots[s].owned then
      if slots[s].id = slots[head].id then
        slots[s].order := slots[s].order - 1;
      end;
    end;
  end;
  undefine slots[head];
  slots[head].owned := false;
  slot_head := (slot_head + 1) % RETURN_SLOTS;
  slot_count := slot_count - 1;
end;

-- Only rst_core_n resumes traffic after a CRC failure. The model applies
-- it once the requests accepted before the failure have completed, and the
-- host then drops the writes whose words were refused.
rule "rst_core_n after a CRC failure"
  crc_failed & command_count = 0 & slot_count = 0
  & forall e: entry_t do !queue[e].valid & !write_buffer[e].owned end
==>
begin
  reset_block();
  undefine host_writes;
  host_write_count := 0;
  host_words_sent := 0;
end;

-- table consistency
invariant "queue ranks are distinct"
  forall e: entry_t do forall f: entry_t do
    (e != f & queue[e].valid & queue[f].valid) -> queue[e].rank != queue[f].rank
  end end;

invariant "queue ranks are dense"
  forall e: entry_t do queue[e].valid -> queue[e].rank < valid_count() end;

invariant "write entry owns its write-buffer slot"
  forall e: entry_t do
    (queue[e].valid & queue[e].write)
    -> (write_buffer[e].owned & write_buffer[e].address = queue[e].address
        & write_buffer[e].filled = queue[e].words)
  end;

invariant "return slot count matches owners"
  forall s: slot_t do
    slots[s].owned
    = ((s + RETURN_SLOTS - slot_head) % RETURN_SLOTS < slot_count)
  end;

invariant "scheduler and DRAM agree on the banks once commands drain"
  (command_count = 0 & !banks_unknown)
  -> forall b: bank_t do
       open[b] = dram_open[b] & (open[b] -> open_row[b] = dram_row[b])
     end;

invariant "request in progress is a row hit"
  in_progress -> (queue[progress_entry].valid & !needs_precharge(progress_entry)
                  & open[bank_of(queue[progress_entry].address)]);

-- progress
liveness "every accepted request can complete and a due refresh can issue"
  slot_count = 0 & !refresh_due & forall e: entry_t do !queue[e].valid end;
