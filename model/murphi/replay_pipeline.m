-- flm_replay_ctrl cycle by cycle in its environment

const
  SLOTS: 3;
  SEQS: 8;
  HALF: 4;
  STOP_UNIT: 2;
  WIRE: 1;
  TIMEOUT: 2;
  TIMEOUT_SETTING: 2;
  BUILD_CYCLES: 1;
  TAKE_GAP: 2;
  READ_CYCLES: 2;

  -- rules with a known counterexample; flip one to replay it
  RESTART_WAITS_FOR_BUILD: true;
  BUILD_AVOIDS_READ_SLOT: true;
  READ_HOLD_ENDS_WHEN_IDLE: true;
  READ_HOLD_WAITS_FOR_LINK_IDLE: false;
  STOP_AT_WHOLE_WORDS: true;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  unit_t: 0..STOP_UNIT-1;
  small_t: 0..2;
  timer_t: 0..TIMEOUT;
  link_t: enum { STOPPED, RUNNING, DRAINING };
  delivery_t: enum { HOLD, GOOD, CORRUPT };
  reverse_t: enum { WAIT, PRESENT, LOSE };
  ack_path_t: enum { ACK_WAIT, ACK_PRESENT };

  flit_t: record
    seq: seq_t;
    transaction: boolean;
  end;

  entry_t: record
    committed: boolean;
    flit: flit_t;
  end;

var
  -- input register
  ack_valid: boolean;
  ack_seq: seq_t;
  nak_valid: boolean;
  nak_seq: seq_t;

  -- controller state
  link: link_t;
  timeout: timer_t;
  seq_table: array [slot_t] of seq_t;
  stored: array [slot_t] of boolean;
  sent: array [slot_t] of boolean;
  carries: array [slot_t] of boolean;
  write_ptr: slot_t;
  write_seq: seq_t;
  retire_ptr: slot_t;
  oldest_seq: seq_t;
  read_ptr: slot_t;
  read_seq: seq_t;
  sent_seq: seq_t;
  pending: boolean;
  read_slot: slot_t;
  read_busy: boolean;
  unsent: small_t;
  committed: small_t;
  build_slot: slot_t;
  started: unit_t;
  timer: timer_t;

  -- controller output registers
  send_valid: boolean;
  send_replay: boolean;
  build_allowed: boolean;
  build_empty_only: boolean;

  -- environment
  enable: boolean;
  packer_phase: 0..BUILD_CYCLES;
  packer_slot: slot_t;
  commit_due: boolean;
  commit_slot: slot_t;
  buffer: array [slot_t] of entry_t;
  mapper_wait: 0..TAKE_GAP-1;
  read_left: 0..READ_CYCLES;
  reading: slot_t;
  sent_ptr: slot_t;
  wire: array [0..WIRE-1] of seq_t;
  wire_count: 0..WIRE;
  expected: seq_t;
  received_any: boolean;
  nak_sent: boolean;
  ack_waiting: boolean;
  ack_return: seq_t;
  nak_waiting: boolean;
  nak_return: seq_t;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

-- a is no later than b in a window shorter than half the sequence space
function not_after(a: seq_t; b: seq_t): boolean;
begin
  return (b + SEQS - a) % SEQS < HALF;
end;

function window(s: slot_t): boolean;
begin
  return stored[s] & sent[s];
end;

function seq_shift(x: seq_t; k: seq_t): seq_t;
begin
  return (x + SEQS - k) % SEQS;
end;

function slot_shift(x: slot_t; j: slot_t): slot_t;
begin
  return (x + SLOTS - j) % SLOTS;
end;

-- every state is stored with the oldest flit at slot 0 and sequence 0, since the rules use only differences
procedure normalize();
var
  k: seq_t;
  j: slot_t;
  from: slot_t;
  table: array [slot_t] of seq_t;
  stored_copy: array [slot_t] of boolean;
  sent_copy: array [slot_t] of boolean;
  carries_copy: array [slot_t] of boolean;
  buffer_copy: array [slot_t] of entry_t;
begin
  k := oldest_seq;
  j := retire_ptr;
  for s: slot_t do
    from := (s + j) % SLOTS;
    undefine table[s];
    if !isundefined(seq_table[from]) then
      table[s] := seq_shift(seq_table[from], k);
    end;
    stored_copy[s] := stored[from];
    sent_copy[s] := sent[from];
    carries_copy[s] := carries[from];
    buffer_copy[s].committed := buffer[from].committed;
    undefine buffer_copy[s].flit;
    if !isundefined(buffer[from].flit.seq) then
      buffer_copy[s].flit.seq := seq_shift(buffer[from].flit.seq, k);
      buffer_copy[s].flit.transaction := buffer[from].flit.transaction;
    end;
  end;
  for s: slot_t do
    undefine seq_table[s];
    if !isundefined(table[s]) then
      seq_table[s] := table[s];
    end;
    stored[s] := stored_copy[s];
    sent[s] := sent_copy[s];
    carries[s] := carries_copy[s];
    buffer[s].committed := buffer_copy[s].committed;
    undefine buffer[s].flit;
    if !isundefined(buffer_copy[s].flit.seq) then
      buffer[s].flit := buffer_copy[s].flit;
    end;
  end;

  if !isundefined(ack_seq) then ack_seq := seq_shift(ack_seq, k); end;
  if !isundefined(nak_seq) then nak_seq := seq_shift(nak_seq, k); end;
  if !isundefined(ack_return) then ack_return := seq_shift(ack_return, k); end;
  if !isundefined(nak_return) then nak_return := seq_shift(nak_return, k); end;
  for i: 0..WIRE-1 do
    if !isundefined(wire[i]) then wire[i] := seq_shift(wire[i], k); end;
  end;
  write_seq := seq_shift(write_seq, k);
  read_seq := seq_shift(read_seq, k);
  sent_seq := seq_shift(sent_seq, k);
  expected := seq_shift(expected, k);
  oldest_seq := 0;

  write_ptr := slot_shift(write_ptr, j);
  read_ptr := slot_shift(read_ptr, j);
  sent_ptr := slot_shift(sent_ptr, j);
  if !isundefined(read_slot) then read_slot := slot_shift(read_slot, j); end;
  if !isundefined(build_slot) then build_slot := slot_shift(build_slot, j); end;
  if !isundefined(packer_slot) then packer_slot := slot_shift(packer_slot, j); end;
  if !isundefined(commit_slot) then commit_slot := slot_shift(commit_slot, j); end;
  if !isundefined(reading) then reading := slot_shift(reading, j); end;
  retire_ptr := 0;
end;

-- a newer nak from the far end overwrites one still on its way
procedure send_nak(seq: seq_t);
begin
  nak_waiting := true;
  nak_return := seq;
end;

procedure pop_wire();
begin
  for i: 0..WIRE-1 do
    if i + 1 < wire_count then
      wire[i] := wire[i+1];
    else
      undefine wire[i];
    end;
  end;
  wire_count := wire_count - 1;
end;

startstate
begin
  ack_valid := false;
  undefine ack_seq;
  nak_valid := false;
  undefine nak_seq;
  link := STOPPED;
  timeout := 0;
  undefine seq_table;
  for s: slot_t do
    stored[s] := false;
    sent[s] := false;
    carries[s] := false;
  end;
  write_ptr := 0;
  write_seq := 0;
  retire_ptr := 0;
  oldest_seq := 0;
  read_ptr := 0;
  read_seq := 0;
  sent_seq := 0;
  pending := false;
  undefine read_slot;
  read_busy := false;
  unsent := 0;
  committed := 0;
  undefine build_slot;
  started := 0;
  timer := 0;
  send_valid := false;
  send_replay := false;
  build_allowed := false;
  build_empty_only := false;
  enable := false;
  packer_phase := 0;
  undefine packer_slot;
  commit_due := false;
  undefine commit_slot;
  undefine buffer;
  for s: slot_t do
    buffer[s].committed := false;
  end;
  mapper_wait := 0;
  read_left := 0;
  undefine reading;
  sent_ptr := 0;
  undefine wire;
  wire_count := 0;
  expected := 0;
  received_any := false;
  nak_sent := false;
  ack_waiting := false;
  undefine ack_return;
  nak_waiting := false;
  undefine nak_return;
end;

ruleset take: boolean; carry: boolean; delivery: delivery_t; ack_path: ack_path_t; nak_path: reverse_t; toggle: boolean do
  rule "clock"
    (!carry | (build_allowed & packer_phase = 0 & !build_empty_only)) &
    (!take | (send_valid & mapper_wait = 0 & wire_count < WIRE)) &
    ((delivery = HOLD) = (wire_count = 0)) &
    (ack_path = ACK_WAIT | ack_waiting) &
    (nak_path = WAIT | nak_waiting) &
    (!toggle | (link = RUNNING & enable) | (link != RUNNING & !enable))
  ==>
  var
    -- pulses seen by the controller this cycle
    start: boolean;
    built: boolean;
    transaction: boolean;
    commit: boolean;
    link_idle: boolean;
    read_idle: boolean;
    hold_ends: boolean;
    active: boolean;
    first_send: boolean;
    -- compare and select
    ack_hit: boolean;
    ack_slot: slot_t;
    nak_hit: boolean;
    nak_slot: slot_t;
    ack_acts: boolean;
    nak_acts: boolean;
    nak_retires: boolean;
    retire: array [slot_t] of boolean;
    expire: boolean;
    full_rewind: boolean;
    restart: boolean;
    stop: boolean;
    -- next state
    n_link: link_t;
    n_retire_ptr: slot_t;
    n_oldest_seq: seq_t;
    n_read_ptr: slot_t;
    n_read_seq: seq_t;
    n_sent_seq: seq_t;
    n_pending: boolean;
    n_write_ptr: slot_t;
    n_unsent: 0..3;
    n_committed: 0..3;
    n_read_slot: slot_t;
    n_read_busy: boolean;
    n_started: unit_t;
    n_timer: timer_t;
    no_transaction: boolean;
    n_empty: boolean;
    old_write_ptr: slot_t;
    next_write_stored: boolean;
    ack_port: boolean;
    nak_port: boolean;
    port_ack_seq: seq_t;
    port_nak_seq: seq_t;
    ack_owed: boolean;
  begin
    -- the packer builds whenever it is allowed, with empty slots when no transaction waits
    start := build_allowed & packer_phase = 0;
    built := packer_phase = BUILD_CYCLES;
    transaction := false;
    if built then
      transaction := buffer[packer_slot].flit.transaction;
    end;
    commit := commit_due;
    read_idle := read_left = 0;

    -- only a whole stop unit of flits fills whole lane words, so after any other count of takes the
    -- last flit's tail waits in the shifter window until the next flit completes its word
    link_idle := read_idle & wire_count = 0 & started = 0;
    active := link != STOPPED;
    first_send := take & !send_replay;
    old_write_ptr := write_ptr;

    -- compare the registered ack and nak with every slot
    ack_hit := false;
    nak_hit := false;
    undefine ack_slot;
    undefine nak_slot;
    for s: slot_t do
      if ack_valid & window(s) & seq_table[s] = ack_seq then
        ack_hit := true;
        ack_slot := s;
      end;
      if nak_valid & window(s) & seq_table[s] = nak_seq then
        nak_hit := true;
        nak_slot := s;
      end;
    end;
    ack_acts := active & ack_hit;
    nak_acts := active & nak_hit & !(ack_acts & not_after(nak_seq, ack_seq));
    nak_retires := nak_acts & nak_seq != oldest_seq;
    for s: slot_t do
      if nak_acts then
        retire[s] := window(s) & not_after(seq_table[s], nak_seq) & seq_table[s] != nak_seq;
      else
        retire[s] := ack_acts & window(s) & not_after(seq_table[s], ack_seq);
      end;
    end;

    -- retire pointer
    n_retire_ptr := retire_ptr;
    n_oldest_seq := oldest_seq;
    if nak_acts then
      n_retire_ptr := nak_slot;
      n_oldest_seq := nak_seq;
    elsif ack_acts then
      n_retire_ptr := next_slot(ack_slot);
      n_oldest_seq := next_seq(ack_seq);
    end;

    -- link state
    restart := link = STOPPED & enable & link_idle & (!RESTART_WAITS_FOR_BUILD | unsent = committed);
    n_started := started;
    if take then
      n_started := (started + 1) % STOP_UNIT;
    end;
    no_transaction := true;
    for s: slot_t do
      if stored[s] & carries[s] then
        no_transaction := false;
      end;
    end;
    stop := link = DRAINING & (!STOP_AT_WHOLE_WORDS | n_started = 0) & no_transaction;
    n_link := link;
    if restart then
      n_link := RUNNING;
    elsif link = RUNNING & !enable then
      n_link := DRAINING;
    elsif stop then
      n_link := STOPPED;
    end;

    -- timer and the two rewinds to the oldest flit
    expire := active & timeout != 0 & timer >= timeout & !ack_acts & !nak_retires;
    full_rewind := active & stored[write_ptr] & unsent = 0 & !send_replay & !pending & !ack_acts & !nak_acts;
    if !active | ack_acts | nak_retires | expire | (take & pending) | timeout = 0 then
      n_timer := 0;
    elsif active & oldest_seq != sent_seq & timer < TIMEOUT then
      n_timer := timer + 1;
    else
      n_timer := timer;
    end;

    -- read pointer, rewinds and clamp
    n_sent_seq := sent_seq;
    if first_send then
      n_sent_seq := next_seq(sent_seq);
    end;
    n_read_ptr := read_ptr;
    n_read_seq := read_seq;
    n_pending := pending;
    if nak_acts then
      n_read_ptr := nak_slot;
      n_read_seq := nak_seq;
      n_pending := true;
    elsif expire | full_rewind then
      n_read_ptr := retire_ptr;
      n_read_seq := oldest_seq;
      n_pending := true;
    else
      if take then
        n_read_ptr := next_slot(read_ptr);
        n_read_seq := next_seq(read_seq);
        n_pending := false;
      end;
      if ack_acts & not_after(n_read_seq, ack_seq) then
        n_read_ptr := n_retire_ptr;
        n_read_seq := n_oldest_seq;
        n_pending := n_pending & n_oldest_seq != n_sent_seq;
      end;
    end;

    -- read slot held against rewriting
    undefine n_read_slot;
    if read_busy then
      n_read_slot := read_slot;
    end;
    if READ_HOLD_WAITS_FOR_LINK_IDLE then
      hold_ends := link_idle;
    else
      hold_ends := read_idle;
    end;
    n_read_busy := read_busy & !(READ_HOLD_ENDS_WHEN_IDLE & hold_ends);
    if take then
      n_read_slot := read_ptr;
      n_read_busy := true;
    end;

    -- counts of unsent and committed flits
    n_unsent := unsent;
    n_committed := committed;
    if start then
      n_unsent := n_unsent + 1;
    end;
    if commit then
      n_committed := n_committed + 1;
    end;
    if first_send then
      n_unsent := n_unsent - 1;
      n_committed := n_committed - 1;
    end;
    n_write_ptr := write_ptr;
    if start then
      n_write_ptr := next_slot(write_ptr);
    end;
    next_write_stored := stored[n_write_ptr];

    -- checks at the controller outputs
    if take then
      assert buffer[read_ptr].committed & buffer[read_ptr].flit.seq = read_seq "mapper takes a slot without its flit";
      if send_replay then
        assert window(read_ptr) "replay of a flit outside the window";
      else
        assert read_ptr = sent_ptr & !sent[read_ptr] & stored[read_ptr] "new flit is not the next unsent one";
      end;
    end;
    for s: slot_t do
      if retire[s] then
        assert (expected + SEQS - seq_table[s]) % SEQS >= 1 & (expected + SEQS - seq_table[s]) % SEQS <= SLOTS
          "flit retired before the far end accepted it";
      end;
    end;
    if restart then
      for s: slot_t do
        assert !(stored[s] & buffer[s].flit.transaction) "transaction flit discarded at restart";
      end;
    end;
    if start then
      assert !stored[write_ptr] "window overflow";
      assert !(read_left > 0 & reading = write_ptr) "slot rewritten while the mapper reads it";
      assert n_unsent <= 2 "more than two unsent flits";
    end;
    assert n_committed <= n_unsent "more committed than unsent flits";

    -- controller registers
    for s: slot_t do
      stored[s] := stored[s] & !retire[s];
      sent[s] := sent[s] & !retire[s];
      if built & s = build_slot then
        carries[s] := transaction;
      end;
    end;
    if built then
      undefine build_slot;
    end;
    if start then
      stored[write_ptr] := true;
      seq_table[write_ptr] := write_seq;
      carries[write_ptr] := !build_empty_only;
      build_slot := write_ptr;
      write_seq := next_seq(write_seq);
    end;
    if first_send then
      sent[read_ptr] := true;
    end;
    write_ptr := n_write_ptr;
    retire_ptr := n_retire_ptr;
    oldest_seq := n_oldest_seq;
    read_ptr := n_read_ptr;
    read_seq := n_read_seq;
    sent_seq := n_sent_seq;
    pending := n_pending;
    if n_read_busy then
      read_slot := n_read_slot;
    end;
    read_busy := n_read_busy;
    unsent := n_unsent;
    committed := n_committed;
    started := n_started;
    timer := n_timer;
    link := n_link;

    if restart then
      timeout := TIMEOUT_SETTING;
      for s: slot_t do
        stored[s] := false;
        sent[s] := false;
        carries[s] := false;
      end;
      undefine seq_table;
      write_ptr := 0;
      write_seq := 0;
      retire_ptr := 0;
      oldest_seq := 0;
      read_ptr := 0;
      read_seq := 0;
      sent_seq := 0;
      pending := false;
      read_busy := false;
      undefine read_slot;
      unsent := 0;
      committed := 0;
      started := 0;
      timer := 0;
    end;
    if !read_busy then
      undefine read_slot;
    end;

    -- output registers
    n_empty := n_read_seq = n_sent_seq;
    send_replay := link != STOPPED & !restart & !n_empty;
    send_valid := link != STOPPED & !restart & (send_replay | committed > 0);
    build_empty_only := link = DRAINING;
    build_allowed := link != STOPPED & !restart & unsent < 2 & !next_write_stored &
                     !(BUILD_AVOIDS_READ_SLOT & read_busy & read_slot = n_write_ptr);

    -- packer and replay buffer
    if commit then
      buffer[commit_slot].committed := true;
      commit_due := false;
      undefine commit_slot;
    end;
    if built then
      commit_due := true;
      commit_slot := packer_slot;
      packer_phase := 0;
      undefine packer_slot;
    elsif packer_phase > 0 then
      packer_phase := packer_phase + 1;
    end;
    if start then
      packer_phase := 1;
      packer_slot := old_write_ptr;
      buffer[packer_slot].committed := false;
      buffer[packer_slot].flit.seq := seq_table[packer_slot];
      buffer[packer_slot].flit.transaction := carry;
    end;

    -- mapper
    if read_left > 0 then
      read_left := read_left - 1;
    end;
    if read_left = 0 then
      undefine reading;
    end;
    if mapper_wait > 0 then
      mapper_wait := mapper_wait - 1;
    end;
    if take then
      wire[wire_count] := buffer[n_read_slot].flit.seq;
      wire_count := wire_count + 1;
      reading := n_read_slot;
      read_left := READ_CYCLES;
      mapper_wait := TAKE_GAP - 1;
      if first_send then
        sent_ptr := next_slot(sent_ptr);
      end;
    end;
    if restart then
      sent_ptr := 0;
    end;

    -- reverse link into the input register; acks and naks travel apart, so either may overtake the other
    ack_port := false;
    nak_port := false;
    undefine port_ack_seq;
    undefine port_nak_seq;
    if ack_path = ACK_PRESENT then
      ack_port := true;
      port_ack_seq := ack_return;
      ack_waiting := false;
      undefine ack_return;
    end;
    if nak_path = PRESENT then
      nak_port := true;
      port_nak_seq := nak_return;
    end;
    if nak_path != WAIT then
      nak_waiting := false;
      undefine nak_return;
    end;
    ack_valid := ack_port;
    undefine ack_seq;
    if ack_port then
      ack_seq := port_ack_seq;
    end;
    nak_valid := nak_port;
    undefine nak_seq;
    if nak_port then
      nak_seq := port_nak_seq;
    end;

    -- far end
    ack_owed := false;
    if delivery = CORRUPT then
      if !nak_sent then
        send_nak(expected);
        nak_sent := true;
      end;
      pop_wire();
    elsif delivery = GOOD then
      if wire[0] = expected then
        expected := next_seq(expected);
        received_any := true;
        ack_owed := true;
        nak_sent := false;
      elsif (wire[0] + SEQS - expected) % SEQS < SLOTS then
        if !nak_sent then
          send_nak(expected);
          nak_sent := true;
        end;
      elsif (expected + SEQS - wire[0]) % SEQS <= SLOTS then
        ack_owed := received_any;
      else
        error "far end got a flit outside its window";
      end;
      pop_wire();
    end;
    if ack_owed then
      ack_waiting := true;
      ack_return := (expected + SEQS - 1) % SEQS;
    end;

    -- far end and reverse link restart with the link
    if restart then
      expected := 0;
      received_any := false;
      nak_sent := false;
      ack_waiting := false;
      undefine ack_return;
      nak_waiting := false;
      undefine nak_return;
      ack_valid := false;
      undefine ack_seq;
      nak_valid := false;
      undefine nak_seq;
    end;

    if toggle then
      enable := !enable;
    end;
    normalize();

    -- idle buffer entries
    for s: slot_t do
      if !stored[s] & !(read_left > 0 & reading = s) & !(packer_phase > 0 & packer_slot = s) &
         !(commit_due & commit_slot = s) then
        buffer[s].committed := false;
        undefine buffer[s].flit;
      end;
    end;
    for s: slot_t do
      if !stored[s] then
        undefine seq_table[s];
      end;
    end;
  end;
endruleset;

invariant "pointers agree with the tables"
  (link != STOPPED & oldest_seq != sent_seq) -> (window(retire_ptr) & seq_table[retire_ptr] = oldest_seq);

invariant "replay pointer inside the window"
  (link != STOPPED & read_seq != sent_seq) -> (window(read_ptr) & seq_table[read_ptr] = read_seq);

invariant "pending rewind targets a stored flit"
  pending -> (window(read_ptr) & seq_table[read_ptr] = read_seq);

invariant "read pointer at the next new flit"
  (link != STOPPED & read_seq = sent_seq) -> read_ptr = sent_ptr;

liveness "drain ends and every transaction is acknowledged"
  link != DRAINING & forall s: slot_t do !(stored[s] & carries[s]) endforall;

liveness "link starts again"
  link = RUNNING;
