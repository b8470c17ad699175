-- Go-back replay between two Culantro-RPL ends, one flit per step.
-- Left out: beat timing (see rpl_pipeline.m), the retrain count, link-down,
-- resets, the ring and its counters. The replay count and retraining are
-- only in the selective settings.

const
  SEQ_TOP : 5;
  HALF : 2;
  SLOTS : 2;

  -- make runs three settings of these (see model.mk). LOSSY lets the link
  -- drop or corrupt flits and the TL receive buffer refuse one, up to
  -- LOSS_LIMIT in a run (0: no cap). ONE_SIDED stops the TL of node 1, so
  -- only ACKs and NAKs flow back. CHECK_DRAIN 0 turns the drain check into a
  -- constant, for settings too large for it.
  CHANNEL : 2;
  LOSSY : 1;
  LOSS_LIMIT : 0;
  TIMER : 1;
  ONE_SIDED : 1;
  CHECK_DRAIN : 1;

  -- Final revision. SELECTIVE lets a receiver send a selective NAK in place
  -- of a NAK and turns on the replay count and retraining. REPEATS is how
  -- many further copies of its selective NAK a repeating partner may send
  -- before its next in-order delivery.
  SELECTIVE : 0;
  REPEATS : 0;
  REPLAY_LIMIT : 4;

  -- 0 is the design. Each other value puts back one rejected rule so that
  -- make can show the model catches it.
  FAULT : 0;

type
  Node : 0..1;
  Seq : 0..SEQ_TOP;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;
  Offset : 0..SLOTS-1;
  Depth : 0..CHANNEL;
  Position : 0..CHANNEL-1;
  Kind : enum { KindNone, KindAck, KindNak, KindSelective };
  Rounds : 0..REPLAY_LIMIT;
  Ingress : enum { Empty, Half, Stalled, Whole };

  Flit : record
    payload : boolean;
    seq : Seq;
    tag : Seq;
    kind : Kind;
    number : Seq;
  end;

  Transmitter : record
    next_seq : Seq;
    acked : Seq;
    stored : Count;
    head : Slot;
    buffer : array [Slot] of Seq;
    replaying : boolean;
    replay_offset : Offset;
    ingress : Ingress;
    tl_tag : Seq;
    remembered : Seq;
    left : boolean;
    requested : Seq;
    issued : Seq;
    issued_tag : Seq;
    replays : Rounds;
    retraining : boolean;
    free_resends : 0..REPLAY_LIMIT + 2;
    replayed : array [Slot] of boolean;
    remembered_sent : boolean;
  end;

  Receiver : record
    last : Seq;
    any : boolean;
    nak_owed : boolean;
    nak_sent : boolean;
    ack_owed : boolean;
    tl_tag : Seq;
    copies : 0..REPEATS;
  end;

  Channel : record
    depth : Depth;
    flits : array [Position] of Flit;
  end;

var
  tx : array [Node] of Transmitter;
  rx : array [Node] of Receiver;
  link : array [Node] of Channel;
  losses : 0..LOSS_LIMIT;

-- sequence arithmetic

function seq_modulus() : Seq;
begin
  if FAULT = 2 then
    return SEQ_TOP + 1;
  end;
  return SEQ_TOP;
end;

function tx_add(a : Seq; k : 0..SEQ_TOP) : Seq;
begin
  if FAULT = 2 then
    return (a + k) % (SEQ_TOP + 1);
  end;
  return (a - 1 + k) % SEQ_TOP + 1;
end;

function tx_dist(a : Seq; b : Seq) : 0..SEQ_TOP;
begin
  return (b + seq_modulus() - a) % seq_modulus();
end;

function rx_dist(a : Seq; b : Seq) : 0..SEQ_TOP;
begin
  return (b + SEQ_TOP - a) % SEQ_TOP;
end;

function rx_next(a : Seq) : Seq;
begin
  return a % SEQ_TOP + 1;
end;

function slot_of(e : Node; offset : Offset) : Slot;
begin
  if FAULT = 1 then
    return tx_add(tx[e].acked, offset + 1) % SLOTS;
  end;
  return (tx[e].head + offset) % SLOTS;
end;

-- channel

function has_room(e : Node) : boolean;
begin
  return link[e].depth < CHANNEL;
end;

procedure pop(e : Node);
begin
  for i : Position do
    if i + 1 < link[e].depth then
      link[e].flits[i] := link[e].flits[i + 1];
    end;
  end;
  link[e].depth := link[e].depth - 1;
  undefine link[e].flits[link[e].depth];
end;

procedure send(e : Node; payload : boolean; seq : Seq; tag : Seq; selective : boolean);
var f : Flit;
begin
  undefine f;
  f.payload := payload;
  f.seq := seq;
  if payload then
    f.tag := tag;
    if tx[e].remembered != 0 & seq = tx[e].remembered then
      tx[e].left := true;
      tx[e].remembered_sent := true;
    end;
  end;

  -- DLP from the own receiver
  f.number := 0;
  if rx[e].nak_owed & selective then
    f.kind := KindSelective;
    f.number := rx_next(rx[e].last);
    rx[e].nak_owed := false;
    rx[e].nak_sent := true;
    rx[e].copies := REPEATS;
  elsif rx[e].nak_owed then
    f.kind := KindNak;
    f.number := rx[e].last;
    rx[e].nak_owed := false;
    rx[e].nak_sent := true;
  elsif selective then
    assert rx[e].copies > 0 "repeat without a selective NAK";
    f.kind := KindSelective;
    f.number := rx_next(rx[e].last);
    rx[e].copies := rx[e].copies - 1;
  elsif rx[e].any then
    f.kind := KindAck;
    f.number := rx[e].last;
  else
    f.kind := KindNone;
  end;
  rx[e].ack_owed := false;

  link[e].flits[link[e].depth] := f;
  link[e].depth := link[e].depth + 1;
end;

-- transmitter

procedure retire(e : Node; count : Count);
begin
  for i : Offset do
    if i < count then
      assert !isundefined(tx[e].buffer[slot_of(e, i)]) "retired slot was free";
      undefine tx[e].buffer[slot_of(e, i)];
      if SELECTIVE = 1 then
        tx[e].replayed[slot_of(e, i)] := false;
      end;
    end;
  end;

  -- M is always A+1, so any retirement retires it and drops its request
  if SELECTIVE = 1 & count > 0 then
    tx[e].replays := 0;
    tx[e].free_resends := 0;
    tx[e].remembered := 0;
    tx[e].left := false;
    tx[e].requested := 0;
  end;
  tx[e].head := (tx[e].head + count) % SLOTS;
  tx[e].acked := tx_add(tx[e].acked, count);
  tx[e].stored := tx[e].stored - count;

  if tx[e].replaying & FAULT != 6 then
    if tx[e].replay_offset <= count then
      tx[e].replay_offset := 0;
    else
      tx[e].replay_offset := tx[e].replay_offset - count;
    end;
  end;
  if tx[e].stored = 0 then
    tx[e].replaying := false;
    undefine tx[e].replay_offset;
  end;
end;

-- replay trigger with the replay count, final revision
procedure trigger(e : Node; repeat : boolean);
begin
  if tx[e].retraining then
    return;
  end;
  tx[e].requested := 0;
  if tx[e].replays = REPLAY_LIMIT then
    tx[e].retraining := true;
    tx[e].replaying := false;
    undefine tx[e].replay_offset;
    return;
  end;
  tx[e].replays := tx[e].replays + 1;
  tx[e].replaying := true;
  tx[e].replay_offset := 0;
  for i : Slot do
    tx[e].replayed[i] := false;
  end;
  tx[e].left := false;
  if repeat then
    assert tx[e].remembered_sent "repeat replay before its send left";
    tx[e].remembered_sent := false;
  else
    tx[e].remembered := 0;
  end;
end;

procedure request(e : Node; number : Seq);
begin
  if tx[e].requested != 0 then
    assert tx[e].issued != 0 "two pending resends";
  end;
  tx[e].requested := number;
end;

procedure take_selective(e : Node; number : Seq);
var distance : 0..SEQ_TOP;
begin
  distance := tx_dist(tx[e].acked, number);
  assert distance >= 1 & distance <= tx[e].stored + 1 "selective NAK outside the window";

  -- one past the newest: a NAK of the newest flit
  if distance = tx[e].stored + 1 then
    retire(e, tx[e].stored);
    return;
  end;

  if tx[e].retraining then
    retire(e, distance - 1);
    return;
  end;

  if number = tx[e].remembered then
    if tx[e].left | FAULT = 7 then
      trigger(e, true);
    end;
    return;
  end;

  retire(e, distance - 1);
  if distance = 1 then
    tx[e].free_resends := tx[e].free_resends + 1;
  end;
  tx[e].remembered := number;
  tx[e].left := false;
  tx[e].remembered_sent := false;

  -- A replay that has not sent K yet simply goes on.
  if tx[e].replaying & FAULT = 8 then
    if tx[e].replays = REPLAY_LIMIT then
      tx[e].retraining := true;
      tx[e].replaying := false;
      undefine tx[e].replay_offset;
    else
      tx[e].replays := tx[e].replays + 1;
      tx[e].replay_offset := 0;
    end;
  elsif !tx[e].replaying | tx[e].replay_offset > 0 then
    request(e, number);
  end;
end;

procedure take_dlp(e : Node; kind : Kind; number : Seq);
var distance : 0..SEQ_TOP;
begin
  if kind = KindNone then
    return;
  end;
  assert number != 0 "ACK/NAK number 0";
  if kind = KindSelective then
    take_selective(e, number);
    return;
  end;
  distance := tx_dist(tx[e].acked, number);

  if kind = KindAck then
    if distance >= 1 & distance <= tx[e].stored then
      retire(e, distance);
    else
      assert distance = 0 "ACK outside the window";
      assert FAULT != 3 "repeated ACK taken as an error";
    end;
  else
    assert distance <= tx[e].stored "NAK outside the window";
    retire(e, distance);
    if SELECTIVE = 1 then
      if tx[e].stored > 0 then
        trigger(e, false);
      end;
    elsif tx[e].stored > 0 then
      tx[e].replaying := true;
      tx[e].replay_offset := 0;
    end;
  end;
end;

-- receiver

procedure owe_nak(e : Node);
begin
  if !rx[e].nak_sent then
    rx[e].nak_owed := true;
  end;
end;

procedure take_flit(e : Node; f : Flit; tl_room : boolean);
var expected : Seq;
begin
  take_dlp(e, f.kind, f.number);
  if !f.payload then
    return;
  end;

  expected := rx_next(rx[e].last);
  if f.seq = expected & tl_room then
    assert f.tag = rx[e].tl_tag "TL got a duplicate, a gap or wrong data";
    rx[e].tl_tag := rx_next(rx[e].tl_tag);
    rx[e].last := expected;
    rx[e].any := true;
    rx[e].nak_sent := false;
    rx[e].ack_owed := true;
    rx[e].copies := 0;
  elsif f.seq != 0 & rx_dist(f.seq, expected) >= 1 & rx_dist(f.seq, expected) <= HALF then
    rx[e].ack_owed := true;
  else
    owe_nak(e);
  end;
end;

-- losses

function can_lose() : boolean;
begin
  return LOSSY = 1 & (LOSS_LIMIT = 0 | losses < LOSS_LIMIT);
end;

procedure count_loss();
begin
  if LOSS_LIMIT > 0 then
    losses := losses + 1;
  end;
end;

-- rules

ruleset e : Node do

  -- A TL that stalls between the beats for good must not hold back the ACKs.
  rule "TL beat 0"
    tx[e].ingress = Empty & !(ONE_SIDED = 1 & e = 1)
  ==>
  begin
    tx[e].ingress := Half;
  end;

  rule "TL stops after beat 0"
    tx[e].ingress = Half
  ==>
  begin
    tx[e].ingress := Stalled;
  end;

  rule "TL beat 1"
    tx[e].ingress = Half
  ==>
  begin
    tx[e].ingress := Whole;
  end;

  -- selective: the DLP carries a selective NAK, or a repeat of one
  ruleset selective : boolean do

  rule "new flit"
    tx[e].ingress = Whole & tx[e].stored < SLOTS & !tx[e].replaying & has_room(e)
    & tx[e].requested = 0 & tx[e].issued = 0 & !tx[e].retraining
    & (selective -> SELECTIVE = 1 & (rx[e].nak_owed | rx[e].copies > 0))
  ==>
  var slot : Slot;
  begin
    slot := slot_of(e, tx[e].stored);
    assert isundefined(tx[e].buffer[slot]) "new flit overwrites an unacknowledged flit";
    tx[e].buffer[slot] := tx[e].tl_tag;
    send(e, true, tx[e].next_seq, tx[e].tl_tag, selective);
    tx[e].tl_tag := rx_next(tx[e].tl_tag);
    tx[e].stored := tx[e].stored + 1;
    tx[e].next_seq := tx_add(tx[e].next_seq, 1);
    tx[e].ingress := Empty;
  end;

  -- A pending or issued resend goes before the replay's next flit.
  rule "replay flit"
    tx[e].replaying & has_room(e)
    & tx[e].requested = 0 & tx[e].issued = 0
    & (selective -> SELECTIVE = 1 & (rx[e].nak_owed | rx[e].copies > 0))
  ==>
  var slot : Slot;
  begin
    assert tx[e].replay_offset < tx[e].stored "replay past the stored flits";
    slot := slot_of(e, tx[e].replay_offset);
    assert !isundefined(tx[e].buffer[slot]) "replay reads a free slot";
    if SELECTIVE = 1 then
      assert !tx[e].replayed[slot] "flit replayed twice without a trigger";
      tx[e].replayed[slot] := true;
    end;
    send(e, true, tx_add(tx[e].acked, tx[e].replay_offset + 1), tx[e].buffer[slot], selective);
    if tx[e].replay_offset + 1 = tx[e].stored then
      tx[e].replaying := false;
      undefine tx[e].replay_offset;
    else
      tx[e].replay_offset := tx[e].replay_offset + 1;
    end;
  end;

  -- The read of beat 0 moves the request to the issued entry.
  rule "resend read"
    tx[e].requested != 0 & tx[e].issued = 0 & !tx[e].retraining & !selective
  ==>
  var distance : 0..SEQ_TOP;
  begin
    distance := tx_dist(tx[e].acked, tx[e].requested);
    assert distance >= 1 & distance <= tx[e].stored "resend of a retired flit";
    tx[e].issued := tx[e].requested;
    tx[e].issued_tag := tx[e].buffer[slot_of(e, distance - 1)];
    tx[e].requested := 0;
  end;

  rule "resend flit"
    tx[e].issued != 0 & has_room(e)
    & (selective -> SELECTIVE = 1 & (rx[e].nak_owed | rx[e].copies > 0))
  ==>
  begin
    send(e, true, tx[e].issued, tx[e].issued_tag, selective);
    tx[e].issued := 0;
    undefine tx[e].issued_tag;
  end;

  rule "NOP"
    (rx[e].ack_owed | rx[e].nak_owed | selective & rx[e].copies > 0)
    & has_room(e) & !tx[e].replaying
    & tx[e].requested = 0 & tx[e].issued = 0
    & !(tx[e].ingress = Whole & tx[e].stored < SLOTS & !tx[e].retraining)
    & !(FAULT = 4 & tx[e].ingress != Empty)
    & !(FAULT = 5 & tx[e].ingress = Whole)
    & (selective -> SELECTIVE = 1 & (rx[e].nak_owed | rx[e].copies > 0))
  ==>
  begin
    send(e, false, 0, 0, selective);
  end;

  rule "replay timer"
    TIMER = 1 & tx[e].stored > 0 & !tx[e].replaying
    & tx[e].requested = 0 & tx[e].issued = 0 & !tx[e].retraining & !selective
  ==>
  begin
    if SELECTIVE = 1 then
      trigger(e, false);
    else
      tx[e].replaying := true;
      tx[e].replay_offset := 0;
    end;
  end;

  rule "link returns"
    tx[e].retraining & !selective
  ==>
  begin
    tx[e].retraining := false;
    tx[e].replays := 0;
    tx[e].free_resends := 0;
    tx[e].remembered := 0;
    tx[e].left := false;
    tx[e].requested := 0;
    if tx[e].stored > 0 then
      trigger(e, false);
    end;
  end;

  end;

  -- link from e to its partner

  rule "good flit"
    link[e].depth > 0
  ==>
  var f : Flit;
  begin
    f := link[e].flits[0];
    pop(e);
    take_flit(1 - e, f, true);
  end;

  rule "good flit, TL receive buffer full"
    link[e].depth > 0 & can_lose()
    & link[e].flits[0].payload & link[e].flits[0].seq = rx_next(rx[1 - e].last)
  ==>
  var f : Flit;
  begin
    f := link[e].flits[0];
    pop(e);
    count_loss();
    take_flit(1 - e, f, false);
  end;

  rule "bad flit"
    link[e].depth > 0 & can_lose()
  ==>
  begin
    pop(e);
    count_loss();
    owe_nak(1 - e);
  end;

  rule "lost flit"
    link[e].depth > 0 & can_lose()
  ==>
  begin
    pop(e);
    count_loss();
  end;

end;

startstate
begin
  undefine tx;
  undefine rx;
  undefine link;
  for e : Node do
    tx[e].next_seq := tx_add(SEQ_TOP, 1);
    tx[e].acked := SEQ_TOP;
    tx[e].stored := 0;
    tx[e].head := 0;
    tx[e].replaying := false;
    tx[e].ingress := Empty;
    tx[e].tl_tag := 1;
    rx[e].last := SEQ_TOP;
    rx[e].any := false;
    rx[e].nak_owed := false;
    rx[e].nak_sent := false;
    rx[e].ack_owed := false;
    rx[e].tl_tag := 1;
    rx[e].copies := 0;
    tx[e].remembered := 0;
    tx[e].left := false;
    tx[e].requested := 0;
    tx[e].issued := 0;
    tx[e].replays := 0;
    tx[e].retraining := false;
    tx[e].free_resends := 0;
    tx[e].remembered_sent := false;
    for i : Slot do
      tx[e].replayed[i] := false;
    end;
    link[e].depth := 0;
  end;
  losses := 0;
end;

-- properties

ruleset e : Node do
  invariant "retired flit not yet delivered"
    tx_dist(tx[e].acked, rx[1 - e].last) <= tx[e].stored;

  invariant "stored count and slots disagree"
    forall i : Offset do
      (i < tx[e].stored) = !isundefined(tx[e].buffer[slot_of(e, i)])
    end;

  invariant "remembered flit is not the oldest"
    tx[e].remembered = 0
    | tx[e].stored > 0 & tx[e].remembered = tx_add(tx[e].acked, 1);

  invariant "pending resend is not the remembered flit"
    tx[e].requested = 0 | tx[e].requested = tx[e].remembered;

  -- Each resend without progress needs a counted trigger before the next
  -- one, so four replays still lead to retraining.
  invariant "resends without progress outrun the replay count"
    tx[e].free_resends <= tx[e].replays + 1;
end;

liveness "link drains"
  CHECK_DRAIN = 0 | forall e : Node do
    tx[e].stored = 0 & link[e].depth = 0 & !rx[e].ack_owed & !rx[e].nak_owed
    & tx[e].issued = 0 & !tx[e].retraining
  end;
