-- Pick and bank-state pipeline

const
  ENTRIES: 3;
  RETURN_SLOTS: 2;
  ADDRESSES: 3;
  BANKS: 2;
  ROWS: 2;
  IDS: 2;
  BURSTS: 2;

  -- DRAM timing in core cycles
  T_RCD: 1;
  T_RP: 1;
  T_RAS: 2;
  T_WR: 3;
  T_RTP: 1;
  T_BURST: 2;
  T_RFC: 2;
  T_PRE_MAX: 3;
  REFRESH_MIN: 6;

  -- Longest waits reached at this size, in cycles. They are the limits, so
  -- that any change that lengthens a wait fails.
  WAIT_LIMIT: 15;
  REFRESH_LIMIT: 5;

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
  command_t: enum { NONE, ACT, PRE, PREA, REF, BURST };
  request_t: enum { IDLE, READ, WRITE };

  rcd_t: 0..T_RCD-1;
  rp_t: 0..T_RP-1;
  precharge_wait_t: 0..T_PRE_MAX-1;
  bus_t: 0..T_BURST-1;
  rfc_t: 0..T_RFC-1;
  since_t: 0..T_PRE_MAX;
  refresh_since_t: 0..REFRESH_MIN;
  wait_t: 0..WAIT_LIMIT;
  refresh_wait_t: 0..REFRESH_LIMIT;

  -- The value of a write and the value that a read expects exist only in
  -- the model. The three flags are registers and lag what they describe.
  entry_r: record
    valid: boolean;
    write: boolean;
    address: address_t;
    id: id_t;
    words: count_t;
    bursts: count_t;
    value: value_t;
    expected: value_t;
    row_hit: boolean;
    data_present: boolean;
    hazard: boolean;
  end;

  bank_r: record
    open: boolean;
    row: row_t;
    rcd: rcd_t;
    rp: rp_t;
    precharge_wait: precharge_wait_t;
    can_activate: boolean;
    can_precharge: boolean;
    can_access: boolean;
  end;

  slot_r: record
    owned: boolean;
    expected: value_t;
    filled: count_t;
  end;

  read_data_r: record
    valid: boolean;
    slot: slot_t;
    burst: burst_t;
    value: value_t;
  end;

  -- DRAM-side record of the commands, kept apart from the bank machines
  dram_bank_r: record
    open: boolean;
    row: row_t;
    since_act: since_t;
    since_pre: since_t;
    since_write: since_t;
    since_read: since_t;
  end;

var
  -- queue
  queue: array[entry_t] of entry_r;
  older: array[entry_t] of array[entry_t] of boolean;

  -- scheduler
  banks: array[bank_t] of bank_r;
  bus: bus_t;
  in_progress: boolean;
  progress_entry: entry_t;
  refresh_due: boolean;
  refresh_since: refresh_since_t;
  rfc: rfc_t;

  -- return buffer
  slots: array[slot_t] of slot_r;
  slot_head: slot_t;
  slot_count: slot_count_t;
  read_data: read_data_r;

  -- DRAM and the checks on it
  memory: array[address_t] of array[burst_t] of value_t;
  shadow: array[address_t] of value_t;
  marked_sent: boolean;
  dram: array[bank_t] of dram_bank_r;
  since_burst: since_t;
  since_ref: since_t;
  oldest_wait: wait_t;
  refresh_wait: refresh_wait_t;

-- address map
function bank_of(address: address_t): bank_t;
begin
  if address = 2 then
    return 1;
  end;
  return 0;
end;

function row_of(address: address_t): row_t;
begin
  if address = 1 then
    return 1;
  end;
  return 0;
end;

function saturate(value: since_t; limit: since_t): since_t;
begin
  if value < limit then
    return value + 1;
  end;
  return value;
end;

-- entry readiness from the registered flags and bank bits
function eligible(e: entry_t): boolean;
begin
  return !queue[e].hazard & (!queue[e].write | queue[e].data_present);
end;

-- A read waits for every older read with its ID that has not issued.
function older_read_same_id(f: entry_t; id: id_t): boolean;
begin
  return !queue[f].write & queue[f].bursts = 0 & queue[f].id = id;
end;

-- The oldest entry, when eligible, holds its bank against younger entries.
function oldest_in_bank(e: entry_t; has_oldest: boolean; oldest: entry_t): boolean;
begin
  return has_oldest & oldest != e & eligible(oldest)
    & bank_of(queue[oldest].address) = bank_of(queue[e].address);
end;

-- While it waits for a PRE, no younger request starts its first burst
-- in that bank.
function bank_held(e: entry_t; has_oldest: boolean; oldest: entry_t): boolean;
var bank: bank_t;
begin
  bank := bank_of(queue[e].address);
  return oldest_in_bank(e, has_oldest, oldest) & banks[bank].open & !queue[oldest].row_hit;
end;

-- While it hits the open row, no younger entry precharges the bank.
function row_held(e: entry_t; has_oldest: boolean; oldest: entry_t): boolean;
begin
  return oldest_in_bank(e, has_oldest, oldest) & queue[oldest].row_hit;
end;

function command_of(e: entry_t; has_oldest: boolean; oldest: entry_t): command_t;
var bank: bank_t;
begin
  if !queue[e].valid then
    return NONE;
  end;
  bank := bank_of(queue[e].address);
  if in_progress then
    if progress_entry = e then
      if banks[bank].can_access & bus = 0 & queue[e].row_hit then
        return BURST;
      end;
      return NONE;
    end;
  end;
  if queue[e].bursts != 0 | !eligible(e) | refresh_due then
    return NONE;
  end;
  if banks[bank].can_activate then
    return ACT;
  end;
  if banks[bank].can_precharge & !queue[e].row_hit
     & !row_held(e, has_oldest, oldest) then
    return PRE;
  end;
  if banks[bank].can_access & queue[e].row_hit & !in_progress & bus = 0
     & (queue[e].write | slot_count < RETURN_SLOTS)
     & !bank_held(e, has_oldest, oldest) then
    return BURST;
  end;
  return NONE;
end;

function refresh_command(): command_t;
begin
  if !refresh_due | in_progress then
    return NONE;
  end;
  if exists b: bank_t do banks[b].open end then
    if forall b: bank_t do banks[b].open -> banks[b].can_precharge end then
      return PREA;
    end;
    return NONE;
  end;
  if forall b: bank_t do banks[b].can_activate end then
    return REF;
  end;
  return NONE;
end;

-- DRAM checks
procedure check_act(bank: bank_t);
begin
  assert "ACT to an open bank" !dram[bank].open;
  assert "ACT inside tRP" dram[bank].since_pre >= T_RP;
  assert "ACT inside tRFC" since_ref >= T_RFC;
end;

procedure check_pre(bank: bank_t);
begin
  if dram[bank].open then
    assert "PRE inside tRAS" dram[bank].since_act >= T_RAS;
    assert "PRE inside tWR" dram[bank].since_write >= T_WR;
    assert "PRE inside tRTP" dram[bank].since_read >= T_RTP;
  end;
end;

procedure check_burst(e: entry_t);
var bank: bank_t;
begin
  bank := bank_of(queue[e].address);
  assert "burst without the right row open" dram[bank].open
    & dram[bank].row = row_of(queue[e].address);
  assert "burst inside tRCD" dram[bank].since_act >= T_RCD;
  assert "burst while the data bus is busy" since_burst >= T_BURST;
end;

-- one core cycle
procedure step(request: request_t; address: address_t; id: id_t;
               value: value_t; new_entry: entry_t; due_event: boolean);
var ready: array[entry_t] of command_t;
    next_row_hit: array[entry_t] of boolean;
    next_data_present: array[entry_t] of boolean;
    next_hazard: array[entry_t] of boolean;
    new_row_hit: boolean;
    new_hazard: boolean;
    command: command_t;
    chosen: entry_t;
    found: boolean;
    oldest: entry_t;
    has_oldest: boolean;
    oldest_waiting: boolean;
    host_waiting: boolean;
    word_entry: entry_t;
    word_found: boolean;
    arrival: read_data_r;
    drain: boolean;
    bank: bank_t;
    tail: slot_t;
    burst: burst_t;
    was_due: boolean;
begin
  -- find the oldest entry
  has_oldest := false;
  for e: entry_t do
    if queue[e].valid
       & forall f: entry_t do (f != e & queue[f].valid) -> older[e][f] end then
      oldest := e;
      has_oldest := true;
    end;
  end;

  -- pick one command, refresh first, then the oldest ready entry
  for e: entry_t do
    ready[e] := command_of(e, has_oldest, oldest);
  end;
  command := refresh_command();
  found := false;
  if command = NONE then
    for e: entry_t do
      if ready[e] != NONE
         & forall f: entry_t do
             (f != e & ready[f] != NONE) -> older[e][f]
           end then
        assert "two entries picked" !found;
        chosen := e;
        found := true;
        command := ready[e];
      end;
    end;
  end;

  -- compare the flags against the state at the start of the cycle
  for e: entry_t do
    if queue[e].valid then
      bank := bank_of(queue[e].address);
      next_row_hit[e] := banks[bank].open
        & banks[bank].row = row_of(queue[e].address);
      next_data_present[e] := queue[e].write & queue[e].words = BURSTS;
      next_hazard[e] := exists f: entry_t do
        f != e & queue[f].valid & older[f][e]
        & (queue[f].address = queue[e].address
           | (!queue[e].write & older_read_same_id(f, queue[e].id)))
      end;
    end;
  end;
  if request != IDLE then
    bank := bank_of(address);
    new_row_hit := banks[bank].open & banks[bank].row = row_of(address);
    new_hazard := exists f: entry_t do
      queue[f].valid
      & (queue[f].address = address
         | (request = READ & older_read_same_id(f, id)))
    end;
  end;

  -- note what the wait counter needs before the state moves
  oldest_waiting := false;
  host_waiting := false;
  if has_oldest then
    oldest_waiting := queue[oldest].bursts = 0;
    host_waiting := (queue[oldest].write & queue[oldest].words < BURSTS)
      | (!queue[oldest].write & slot_count = RETURN_SLOTS);
  end;
  was_due := refresh_due;

  -- The host offers a write-data word in every cycle in which a write is
  -- owed one, and keeps host_rd_ready high. It takes a read once all its
  -- words are in the slot.
  drain := slot_count > 0;
  if drain then
    drain := slots[slot_head].filled = BURSTS;
  end;

  -- write data word goes to the oldest write still owed one
  word_found := false;
  for e: entry_t do
    if queue[e].valid & queue[e].write & queue[e].words < BURSTS
       & !exists f: entry_t do
            f != e & queue[f].valid & queue[f].write
            & queue[f].words < BURSTS & older[f][e]
          end then
      word_entry := e;
      word_found := true;
    end;
  end;
  arrival := read_data;

  -- DRAM-side counters advance
  for b: bank_t do
    dram[b].since_act := saturate(dram[b].since_act, T_RAS);
    dram[b].since_pre := saturate(dram[b].since_pre, T_RP);
    dram[b].since_write := saturate(dram[b].since_write, T_WR);
    dram[b].since_read := saturate(dram[b].since_read, T_RTP);
  end;
  since_burst := saturate(since_burst, T_BURST);
  since_ref := saturate(since_ref, T_RFC);

  -- bank timers count down
  for b: bank_t do
    if banks[b].rcd > 0 then
      banks[b].rcd := banks[b].rcd - 1;
    end;
    if banks[b].rp > 0 then
      banks[b].rp := banks[b].rp - 1;
    end;
    if banks[b].precharge_wait > 0 then
      banks[b].precharge_wait := banks[b].precharge_wait - 1;
    end;
  end;
  if bus > 0 then
    bus := bus - 1;
  end;
  if rfc > 0 then
    rfc := rfc - 1;
  end;
  if refresh_since < REFRESH_MIN then
    refresh_since := refresh_since + 1;
  end;

  -- read data reaches its return slot
  if arrival.valid then
    assert "read data into a slot without owner"
      slots[arrival.slot].owned & slots[arrival.slot].filled = arrival.burst;
    assert "read returned the wrong data"
      arrival.value = slots[arrival.slot].expected;
    slots[arrival.slot].filled := arrival.burst + 1;
  end;
  undefine read_data;
  read_data.valid := false;

  -- issue the command
  switch command
  case ACT:
    bank := bank_of(queue[chosen].address);
    check_act(bank);
    dram[bank].open := true;
    dram[bank].row := row_of(queue[chosen].address);
    dram[bank].since_act := 0;
    banks[bank].open := true;
    banks[bank].row := row_of(queue[chosen].address);
    banks[bank].rcd := T_RCD - 1;
    if banks[bank].precharge_wait < T_RAS - 1 then
      banks[bank].precharge_wait := T_RAS - 1;
    end;

  case PRE:
    bank := bank_of(queue[chosen].address);
    check_pre(bank);
    assert "PRE of the row that the entry hits"
      !(dram[bank].open & dram[bank].row = row_of(queue[chosen].address));
    assert "PRE between the bursts of a request"
      !(in_progress & bank_of(queue[progress_entry].address) = bank);
    dram[bank].open := false;
    undefine dram[bank].row;
    dram[bank].since_pre := 0;
    banks[bank].open := false;
    undefine banks[bank].row;
    banks[bank].rp := T_RP - 1;

  case PREA:
    assert "PRE-all between the bursts of a request" !in_progress;
    for b: bank_t do
      check_pre(b);
      dram[b].open := false;
      undefine dram[b].row;
      dram[b].since_pre := 0;
      banks[b].open := false;
      undefine banks[b].row;
      banks[b].rp := T_RP - 1;
    end;

  case REF:
    for b: bank_t do
      assert "REF with a bank open" !dram[b].open;
      assert "REF inside tRP" dram[b].since_pre >= T_RP;
    end;
    assert "REF inside tRFC" since_ref >= T_RFC;
    since_ref := 0;
    rfc := T_RFC - 1;
    refresh_due := false;
    refresh_since := 0;

  case BURST:
    check_burst(chosen);
    bank := bank_of(queue[chosen].address);
    burst := queue[chosen].bursts;
    if burst = 0 then
      assert "first burst while a refresh is due" !refresh_due;
      assert "bursts of two requests interleaved" !in_progress;
      assert "same-address requests out of arrival order"
        !exists f: entry_t do
          f != chosen & queue[f].valid & older[f][chosen]
          & queue[f].address = queue[chosen].address
        end;
      assert "same-ID reads issued out of arrival order"
        queue[chosen].write
        | !exists f: entry_t do
            f != chosen & queue[f].valid & older[f][chosen]
            & !queue[f].write & queue[f].bursts = 0
            & queue[f].id = queue[chosen].id
          end;
    end;
    since_burst := 0;
    bus := T_BURST - 1;
    if queue[chosen].write then
      assert "WR before its data" queue[chosen].words = BURSTS;
      dram[bank].since_write := 0;
      memory[queue[chosen].address][burst] := queue[chosen].value;
      if banks[bank].precharge_wait < T_WR - 1 then
        banks[bank].precharge_wait := T_WR - 1;
      end;
    else
      dram[bank].since_read := 0;
      if burst = 0 then
        tail := (slot_head + slot_count) % RETURN_SLOTS;
        assert "return slot with two owners" !slots[tail].owned;
        slots[tail].owned := true;
        slots[tail].expected := queue[chosen].expected;
        slots[tail].filled := 0;
        slot_count := slot_count + 1;
      else
        tail := (slot_head + slot_count + RETURN_SLOTS - 1) % RETURN_SLOTS;
      end;
      read_data.valid := true;
      read_data.slot := tail;
      read_data.burst := burst;
      read_data.value := memory[queue[chosen].address][burst];
      if banks[bank].precharge_wait < T_RTP - 1 then
        banks[bank].precharge_wait := T_RTP - 1;
      end;
    end;
    if burst = BURSTS - 1 then
      undefine queue[chosen];
      queue[chosen].valid := false;
      for f: entry_t do
        older[chosen][f] := false;
        older[f][chosen] := false;
      end;
      in_progress := false;
      undefine progress_entry;
    else
      queue[chosen].bursts := burst + 1;
      in_progress := true;
      progress_entry := chosen;
    end;

  case NONE:
  end;

  -- Slots drain in the order of the first bursts, so the same-ID issue
  -- check above also covers the return order.
  if drain then
    undefine slots[slot_head];
    slots[slot_head].owned := false;
    slot_head := (slot_head + 1) % RETURN_SLOTS;
    slot_count := slot_count - 1;
  end;

  if word_found then
    queue[word_entry].words := queue[word_entry].words + 1;
  end;

  -- registered entry flags
  for e: entry_t do
    if queue[e].valid then
      queue[e].row_hit := next_row_hit[e];
      queue[e].data_present := next_data_present[e];
      queue[e].hazard := next_hazard[e];
    end;
  end;

  -- new request
  if request != IDLE then
    assert "request taken into a busy entry" !queue[new_entry].valid;
    undefine queue[new_entry];
    queue[new_entry].valid := true;
    queue[new_entry].write := (request = WRITE);
    queue[new_entry].address := address;
    queue[new_entry].bursts := 0;
    queue[new_entry].row_hit := new_row_hit;
    queue[new_entry].data_present := false;
    queue[new_entry].hazard := new_hazard;
    for f: entry_t do
      older[new_entry][f] := false;
      older[f][new_entry] := (f != new_entry & queue[f].valid);
    end;
    if request = WRITE then
      queue[new_entry].words := 0;
      queue[new_entry].value := value;
      shadow[address] := value;
      if value = 1 then
        marked_sent := true;
      end;
    else
      queue[new_entry].id := id;
      queue[new_entry].words := BURSTS;
      queue[new_entry].expected := shadow[address];
    end;
  end;

  -- bank bits, registered from the state after this cycle
  for b: bank_t do
    banks[b].can_activate := !banks[b].open & banks[b].rp = 0 & rfc = 0;
    banks[b].can_precharge := banks[b].open & banks[b].precharge_wait = 0
      & !(in_progress & bank_of(queue[progress_entry].address) = b);
    banks[b].can_access := banks[b].open & banks[b].rcd = 0;
  end;

  if due_event then
    refresh_due := true;
  end;

  -- wait of the oldest entry, less the cycles it waits on the host
  if !oldest_waiting then
    oldest_wait := 0;
  elsif found & command = BURST & chosen = oldest then
    oldest_wait := 0;
  elsif !host_waiting then
    assert "oldest entry starved" oldest_wait < WAIT_LIMIT;
    oldest_wait := oldest_wait + 1;
  end;

  if was_due & refresh_due then
    assert "due refresh starved" refresh_wait < REFRESH_LIMIT;
    refresh_wait := refresh_wait + 1;
  else
    refresh_wait := 0;
  end;
end;

startstate "after reset"
begin
  for e: entry_t do
    undefine queue[e];
    queue[e].valid := false;
    for f: entry_t do
      older[e][f] := false;
    end;
  end;
  for b: bank_t do
    undefine banks[b];
    banks[b].open := false;
    banks[b].rcd := 0;
    banks[b].rp := 0;
    banks[b].precharge_wait := 0;
    banks[b].can_activate := true;
    banks[b].can_precharge := false;
    banks[b].can_access := false;
    undefine dram[b];
    dram[b].open := false;
    dram[b].since_act := T_RAS;
    dram[b].since_pre := T_RP;
    dram[b].since_write := T_WR;
    dram[b].since_read := T_RTP;
  end;
  bus := 0;
  in_progress := false;
  undefine progress_entry;
  refresh_due := false;
  refresh_since := 0;
  rfc := 0;
  for t: slot_t do
    undefine slots[t];
    slots[t].owned := false;
  end;
  slot_head := 0;
  slot_count := 0;
  undefine read_data;
  read_data.valid := false;
  for a: address_t do
    shadow[a] := 0;
    for k: burst_t do
      memory[a][k] := 0;
    end;
  end;
  marked_sent := false;
  since_burst := T_BURST;
  since_ref := T_RFC;
  oldest_wait := 0;
  refresh_wait := 0;
end;

-- A refresh falls due in any cycle once REFRESH_MIN cycles have passed
-- since the last REF.
function due_ok(due_event: boolean): boolean;
begin
  return !due_event | (!refresh_due & refresh_since = REFRESH_MIN);
end;

-- A request takes the last free entry in loop order. Free entries are
-- interchangeable, so under the symmetry of the entries no case is lost.
function free_entry_exists(): boolean;
begin
  return exists f: entry_t do !queue[f].valid end;
end;

ruleset due_event: boolean do
  rule "cycle without request"
    due_ok(due_event)
  ==>
  var id: id_t;
      e: entry_t;
  begin
    for i: id_t do
      id := i;
    end;
    for f: entry_t do
      e := f;
    end;
    step(IDLE, 0, id, 0, e, due_event);
  end;

  ruleset address: address_t; id: id_t do
    rule "cycle with read request"
      due_ok(due_event) & free_entry_exists()
    ==>
    var e: entry_t;
    begin
      for f: entry_t do
        if !queue[f].valid then
          e := f;
        end;
      end;
      step(READ, address, id, 0, e, due_event);
    end;
  end;

  -- Only one write ever carries the value 1, as in the message model.
  ruleset address: address_t; value: value_t do
    rule "cycle with write request"
      due_ok(due_event) & free_entry_exists() & (value = 0 | !marked_sent)
    ==>
    var id: id_t;
        e: entry_t;
    begin
      for i: id_t do
        id := i;
      end;
      for f: entry_t do
        if !queue[f].valid then
          e := f;
        end;
      end;
      step(WRITE, address, id, value, e, due_event);
    end;
  end;
end;

-- table consistency
invariant "age matrix is a total order of the valid entries"
  forall e: entry_t do forall f: entry_t do
    (e != f & queue[e].valid & queue[f].valid) -> (older[e][f] != older[f][e])
  end end;

invariant "bank machines and DRAM agree"
  forall b: bank_t do
    banks[b].open = dram[b].open
    & (banks[b].open -> banks[b].row = dram[b].row)
  end;

invariant "return slot count matches owners"
  forall t: slot_t do
    slots[t].owned = ((t + RETURN_SLOTS - slot_head) % RETURN_SLOTS < slot_count)
  end;
