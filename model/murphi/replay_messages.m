-- replay messages between the transmit link layer and the far end

const
  SLOTS: 3;
  SEQS: 8;
  STOP_UNIT: 2;
  TIDS: 4;
  WIRE: 2;
  BACK: 2;
  MAX_UNSENT: 2;

  -- rules that the first runs showed to be needed; set one to false to replay its counterexample
  DRAIN_WAITS_FOR_UNSENT: true;
  ACK_MOVES_REWIND: true;
  RESTART_CLEARS_BACK: true;

type
  seq_t: 0..SEQS-1;
  tid_t: 0..TIDS-1;
  count_t: 0..SLOTS;
  index_t: 0..SLOTS-1;
  unit_t: 0..STOP_UNIT-1;
  link_t: enum { STOPPED, RUNNING, DRAINING };
  kind_t: enum { ACK, NAK };

  flit_t: record
    seq: seq_t;
    has_tid: boolean;
    tid: tid_t;
    bad: boolean;
  end;

  stored_t: record
    has_tid: boolean;
    tid: tid_t;
  end;

  message_t: record
    kind: kind_t;
    seq: seq_t;
  end;

var
  -- transmit side
  link: link_t;
  enable: boolean;
  oldest_seq: seq_t;
  store: array [index_t] of stored_t;
  stored_count: count_t;
  window_count: count_t;
  read_offset: count_t;
  pending: boolean;
  pending_seq: seq_t;
  started: unit_t;
  next_tid: tid_t;

  -- forward link
  wire: array [0..WIRE-1] of flit_t;
  wire_count: 0..WIRE;

  -- far end
  expected: seq_t;
  expected_tid: tid_t;
  received_any: boolean;
  ack_owed: boolean;
  nak_sent: boolean;

  -- reverse link
  back: array [0..BACK-1] of message_t;
  back_count: 0..BACK;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

procedure push_back(kind: kind_t; seq: seq_t);
begin
  assert back_count < BACK "reverse link overflow";
  back[back_count].kind := kind;
  back[back_count].seq := seq;
  back_count := back_count + 1;
end;

procedure pop_back();
begin
  for i: 0..BACK-2 do
    back[i] := back[i+1];
  end;
  undefine back[BACK-1];
  back_count := back_count - 1;
end;

procedure pop_wire();
begin
  for i: 0..WIRE-2 do
    wire[i] := wire[i+1];
  end;
  undefine wire[WIRE-1];
  wire_count := wire_count - 1;
end;

-- drop the oldest flits from the store
procedure retire(count: count_t);
begin
  for i: 0..SLOTS-1 do
    if i + count < SLOTS then
      store[i] := store[i + count];
    else
      undefine store[i];
    end;
  end;
  oldest_seq := (oldest_seq + count) % SEQS;
  stored_count := stored_count - count;
  window_count := window_count - count;
  if read_offset > count then
    read_offset := read_offset - count;
  else
    read_offset := 0;
  end;
  if ACK_MOVES_REWIND & pending then
    if window_count = 0 then
      pending := false;
      undefine pending_seq;
    elsif distance(pending_seq, oldest_seq) >= SLOTS then
      pending_seq := oldest_seq;
    end;
  end;
end;

procedure make_pending(seq: seq_t);
begin
  pending := true;
  pending_seq := seq;
end;

-- a message behind the window is stale, one at the first unsent flit is a nak of a replayed copy
function stale(seq: seq_t; kind: kind_t): boolean;
begin
  if distance(oldest_seq, seq) >= 1 & distance(oldest_seq, seq) <= SLOTS then
    return true;
  end;
  return kind = NAK & distance(seq, oldest_seq) = window_count;
end;

startstate
begin
  link := STOPPED;
  enable := false;
  oldest_seq := 0;
  undefine store;
  stored_count := 0;
  window_count := 0;
  read_offset := 0;
  pending := false;
  undefine pending_seq;
  started := 0;
  next_tid := 0;
  undefine wire;
  wire_count := 0;
  expected := 0;
  expected_tid := 0;
  received_any := false;
  ack_owed := false;
  nak_sent := false;
  undefine back;
  back_count := 0;
end;

-- configuration

rule "enable rises"
  !enable
==>
begin
  enable := true;
end;

rule "enable falls"
  enable
==>
begin
  enable := false;
end;

-- link states

rule "link starts"
  link = STOPPED & enable & wire_count = 0
==>
begin
  for i: 0..SLOTS-1 do
    if i < stored_count then
      assert !store[i].has_tid "transaction flit discarded at restart";
    end;
  end;
  assert expected_tid = next_tid "transaction not delivered before the stop";
  link := RUNNING;
  oldest_seq := 0;
  undefine store;
  stored_count := 0;
  window_count := 0;
  read_offset := 0;
  pending := false;
  undefine pending_seq;
  started := 0;
  expected := 0;
  received_any := false;
  ack_owed := false;
  nak_sent := false;
  if RESTART_CLEARS_BACK then
    undefine back;
    back_count := 0;
  end;
end;

rule "link drains"
  link = RUNNING & !enable
==>
begin
  link := DRAINING;
end;

rule "link stops"
  link = DRAINING & started = 0 &
  forall i: index_t do
    (i < window_count | (DRAIN_WAITS_FOR_UNSENT & i < stored_count)) -> !store[i].has_tid
  endforall
==>
begin
  link := STOPPED;
end;

-- packer

ruleset carry: boolean do
  rule "flit built"
    link != STOPPED & stored_count < SLOTS & stored_count - window_count < MAX_UNSENT &
    (!carry | link = RUNNING)
  ==>
  begin
    store[stored_count].has_tid := carry;
    if carry then
      store[stored_count].tid := next_tid;
      next_tid := (next_tid + 1) % TIDS;
    else
      undefine store[stored_count].tid;
    end;
    stored_count := stored_count + 1;
  end;
endruleset;

-- mapper takes the next flit

rule "flit sent"
  link != STOPPED & wire_count < WIRE &
  (pending | read_offset < stored_count)
==>
var
  offset: count_t;
begin
  if pending then
    assert distance(pending_seq, oldest_seq) < window_count "rewind targets a flit that is not stored";
    offset := distance(pending_seq, oldest_seq);
    pending := false;
    undefine pending_seq;
  else
    offset := read_offset;
  end;
  if offset = window_count then
    window_count := window_count + 1;
  end;
  read_offset := offset + 1;
  wire[wire_count].seq := (oldest_seq + offset) % SEQS;
  wire[wire_count].has_tid := store[offset].has_tid;
  if store[offset].has_tid then
    wire[wire_count].tid := store[offset].tid;
  else
    undefine wire[wire_count].tid;
  end;
  wire[wire_count].bad := false;
  wire_count := wire_count + 1;
  started := (started + 1) % STOP_UNIT;
end;

-- replay timer, reduced to an expiry that may come at any time

rule "timer expires"
  link != STOPPED & window_count > 0
==>
begin
  make_pending(oldest_seq);
end;

rule "full window"
  link != STOPPED & window_count = SLOTS & !pending & read_offset = window_count
==>
begin
  make_pending(oldest_seq);
end;

-- forward link

rule "flit corrupted"
  wire_count > 0 & !wire[0].bad
==>
begin
  wire[0].bad := true;
  undefine wire[0].seq;
  undefine wire[0].has_tid;
  undefine wire[0].tid;
end;

-- far end

rule "far end receives"
  wire_count > 0 & back_count < BACK
==>
var
  gap: seq_t;
begin
  if wire[0].bad then
    if !nak_sent then
      push_back(NAK, expected);
      nak_sent := true;
    end;
  else
    gap := distance(wire[0].seq, expected);
    if gap = 0 then
      if wire[0].has_tid then
        assert wire[0].tid = expected_tid "transaction lost, repeated or out of order";
        expected_tid := (expected_tid + 1) % TIDS;
      end;
      expected := (expected + 1) % SEQS;
      received_any := true;
      ack_owed := true;
      nak_sent := false;
    elsif gap < SLOTS then
      if !nak_sent then
        push_back(NAK, expected);
        nak_sent := true;
      end;
    elsif gap >= SEQS - SLOTS then
      ack_owed := ack_owed | received_any;
    else
      error "far end got a flit outside its window";
    end;
  end;
  pop_wire();
end;

rule "far end acks"
  ack_owed & back_count < BACK
==>
begin
  push_back(ACK, (expected + SEQS - 1) % SEQS);
  ack_owed := false;
end;

-- reverse link

rule "ack or nak lost"
  back_count > 0
==>
begin
  pop_back();
end;

-- transmit side takes an ack or nak

rule "ack or nak arrives"
  back_count > 0
==>
var
  seq: seq_t;
  offset: seq_t;
begin
  seq := back[0].seq;
  offset := distance(seq, oldest_seq);
  if link = STOPPED then
    -- ignored while stopped
  elsif offset < window_count then
    if back[0].kind = ACK then
      retire(offset + 1);
    else
      retire(offset);
      make_pending(seq);
    end;
  elsif !stale(seq, back[0].kind) then
    error "ack or nak for a flit that was never sent";
  end;
  pop_back();
end;

invariant "unsent flits within limit"
  stored_count - window_count <= MAX_UNSENT;

invariant "window within store"
  window_count <= stored_count & read_offset <= window_count;

invariant "pending rewind targets a stored flit"
  pending -> distance(pending_seq, oldest_seq) < window_count;

liveness "drain ends"
  link != DRAINING;

liveness "every transaction delivered"
  expected_tid = next_tid;
