-- Culantro-RPL transmit pipeline, one rule per clk cycle.
-- Left out: the receive path (the partner's ACK/NAK, owed ACKs and timer
-- expiry are free inputs, limited to flits already sent), selective NAK,
-- retraining, link-down, resets, the ring, flit contents beyond the number,
-- and a PHY transmit skid (the output register stalls on phy_tx_ready).

const
  SEQ_TOP : 3;
  SLOTS : 2;
  READ_AHEAD_BEATS : 2;
  LATENCY_LIMIT : 5;
  NAK_LIMIT : 8;
  STALL_LIMIT : 8;

  -- make runs NAKs and timer expiry as inputs (REPLAY 1) and, apart, the
  -- TL to PHY latency watch on a chosen beat (WATCH 1), which only counts
  -- beats that see no replay anyway.
  REPLAY : 1;
  WATCH : 0;

  -- 0 is the design. Each other value puts back one rejected rule so that
  -- make can show the model catches it.
  FAULT : 0;

type
  Seq : 0..SEQ_TOP;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;
  Source : enum { FromTl, FromBuffer, FromNop };
  Kind : enum { KindNone, KindAck, KindNak };
  Watch : enum { Idle, Timing, Excused };
  QueueIndex : 0..READ_AHEAD_BEATS-1;
  QueueDepth : 0..READ_AHEAD_BEATS;
  Age : 0..NAK_LIMIT;
  Stall : 0..STALL_LIMIT;

  Beat : record
    source : Source;
    seq : Seq;
    last : boolean;
    watched : boolean;
    gen : boolean;
  end;

  Stage : record
    valid : boolean;
    beat : Beat;
  end;

var
  -- TL source
  tl_valid : boolean;
  tl_last : boolean;
  tl_after_beat0 : boolean;

  -- ingress skid and stamp stage
  skid : array [0..1] of Beat;
  skid_count : 0..2;
  stamp : Stage;
  stamp_written : boolean;

  -- egress
  merge : Stage;
  output : Stage;
  egress_open : boolean;
  egress_source : Source;
  phy_open : boolean;
  phy_seq : Seq;
  owed : boolean;

  -- replay buffer and read path
  sram : array [Slot] of array [boolean] of Seq;
  acked : Seq;
  stored : Count;
  head : Slot;
  replaying : boolean;
  gen : boolean;
  read_offset : Count;
  replay_limit : Count;
  read_last : boolean;
  orphan : boolean;
  orphan_seq : Seq;
  orphan_slot : Slot;
  in_flight : Stage;
  queue : array [QueueIndex] of Beat;
  queue_count : QueueDepth;

  -- ACK-retire stage
  dlp_kind : Kind;
  dlp_number : Seq;

  -- checks
  sent_upto : Seq;
  pending : array [Slot] of boolean;
  watch : Watch;
  watch_age : 0..LATENCY_LIMIT;
  nak_watch : Watch;
  nak_age : Age;
  nak_gen : boolean;
  nak_armed : boolean;
  nak_allowed : boolean;
  stall : Stall;

-- sequence and slot arithmetic

function seq_add(a : Seq; k : 0..SEQ_TOP) : Seq;
begin
  return (a - 1 + k) % SEQ_TOP + 1;
end;

function seq_dist(a : Seq; b : Seq) : 0..SEQ_TOP;
begin
  return (b + SEQ_TOP - a) % SEQ_TOP;
end;

function slot_add(s : Slot; k : 0..SLOTS) : Slot;
begin
  return (s + k) % SLOTS;
end;

-- newest number the partner has sent, as ACK numbers never go back
function partner_base() : Seq;
begin
  if dlp_kind = KindNone then
    return acked;
  end;
  return dlp_number;
end;

-- read-ahead queue

procedure queue_push(b : Beat);
begin
  assert queue_count < READ_AHEAD_BEATS "read-ahead queue overflow";
  queue[queue_count] := b;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Drop replayed beats whose flit has not started in the egress. The beat 1
-- that the egress still owes is kept, or read next if it is not yet read.
procedure flush_replay();
var need : boolean;
begin
  need := egress_open & egress_source = FromBuffer & FAULT != 5;
  if need & queue_count > 0 & queue[0].last then
    for i : QueueIndex do
      if i > 0 then
        undefine queue[i];
      end;
    end;
    queue_count := 1;
    need := false;
  else
    undefine queue;
    queue_count := 0;
  end;

  if in_flight.valid then
    if need & in_flight.beat.last then
      need := false;
    else
      in_flight.valid := false;
      undefine in_flight.beat;
    end;
  end;

  if need then
    assert read_last "owed replay beat 1 is lost";
    if !orphan then
      orphan := true;
      orphan_seq := seq_add(acked, read_offset + 1);
      orphan_slot := slot_add(head, read_offset);
    end;
  else
    orphan := false;
    undefine orphan_seq;
    undefine orphan_slot;
    read_last := false;
  end;
end;

-- ACK-retire stage

procedure retire(count : Count);
begin
  for i : Slot do
    if i < count then
      pending[slot_add(head, i)] := false;
    end;
  end;

  if replaying then
    if read_offset >= count then
      read_offset := read_offset - count;
    elsif read_last & !orphan & FAULT != 5 then
      orphan := true;
      orphan_seq := seq_add(acked, read_offset + 1);
      orphan_slot := slot_add(head, read_offset);
      read_offset := 0;
    else
      read_offset := 0;
    end;
  end;

  if FAULT = 2 & replaying then
    if replay_limit >= count then
      replay_limit := replay_limit - count;
    else
      replay_limit := 0;
    end;
  end;
  acked := seq_add(acked, count);
  head := slot_add(head, count);
  stored := stored - count;
end;

procedure start_replay();
begin
  if replaying then
    flush_replay();
  else
    read_last := false;
  end;
  replaying := true;
  gen := !gen;
  read_offset := 0;
  if FAULT = 2 then
    replay_limit := stored;
  end;
  for i : Slot do
    pending[slot_add(head, i)] := i < stored;
  end;
end;

-- one clk cycle

ruleset tl_offer : boolean; phy_ready : boolean; rx_kind : Kind;
        rx_count : 0..SLOTS; owe : boolean; expire : boolean;
        pick : 0..WATCH do
rule "cycle"
  -- the TL holds valid until the transfer
  (tl_offer | !tl_valid)
  -- the partner answers only flits it has seen
  & (rx_kind = KindNone -> rx_count = 0)
  & rx_count <= seq_dist(partner_base(), sent_upto)
  & seq_dist(acked, sent_upto) <= stored
  & (expire -> stored > 0 & !replaying & REPLAY = 1)
  & (rx_kind = KindNak -> REPLAY = 1 & nak_allowed)
  & (rx_kind != KindNone -> dlp_kind = KindNone)
==>
var
  out_fire : boolean;
  merge_moves : boolean;
  merge_free : boolean;
  chosen : Stage;
  took_stamp : boolean;
  took_queue : boolean;
  took_flight : boolean;
  port_busy : boolean;
  commit : boolean;
  slot : Slot;
  seq : Seq;
  arriving : Stage;
  tl_ready : boolean;
  tl_fire : boolean;
  whole_waiting : boolean;
  retired : Count;
  trigger : boolean;
  new_beat : Beat;
  base : Seq;
begin
  undefine chosen;
  chosen.valid := false;
  took_stamp := false;
  took_queue := false;
  took_flight := false;
  port_busy := false;
  commit := false;
  arriving := in_flight;
  base := partner_base();

  -- phy_tx
  out_fire := output.valid & phy_ready;
  if out_fire then
    if phy_open then
      assert output.beat.last & output.beat.seq = phy_seq "flit split at phy_tx";
    else
      assert !output.beat.last "beat 1 without its beat 0 at phy_tx";
    end;
    phy_open := !output.beat.last;
    if output.beat.last then
      nak_allowed := true;
    end;
    if phy_open then
      phy_seq := output.beat.seq;
    else
      undefine phy_seq;
    end;

    if output.beat.last & output.beat.source != FromNop
       & seq_dist(acked, output.beat.seq) > seq_dist(acked, sent_upto)
       & seq_dist(acked, output.beat.seq) <= stored then
      sent_upto := output.beat.seq;
    end;

    if output.beat.watched & watch = Timing then
      assert watch_age <= LATENCY_LIMIT "TL to PHY latency over the limit";
    end;
    if output.beat.watched then
      watch := Idle;
      undefine watch_age;
    end;

    if output.beat.source = FromBuffer & !output.beat.last
       & nak_watch != Idle & !nak_armed & output.beat.gen = nak_gen then
      nak_watch := Idle;
      undefine nak_age;
    end;
  end;
  if !phy_ready & watch = Timing then
    watch := Excused;
  end;
  if !phy_ready & nak_watch = Timing then
    nak_watch := Excused;
  end;

  -- egress merge to output
  merge_moves := merge.valid & (!output.valid | out_fire);
  if merge_moves then
    output := merge;
  elsif out_fire then
    output.valid := false;
    undefine output.beat;
  end;
  merge_free := !merge.valid | merge_moves;

  -- egress select
  whole_waiting :=
    (stamp.valid & !stamp.beat.last & skid_count >= 1)
    | (!stamp.valid & skid_count = 2 & stored < SLOTS);
  if merge_free then
    if egress_open then
      if egress_source = FromTl & stamp.valid & stamp.beat.last then
        chosen := stamp; took_stamp := true;
      elsif egress_source = FromBuffer & queue_count > 0 then
        chosen.valid := true; chosen.beat := queue[0]; took_queue := true;
      elsif egress_source = FromBuffer & queue_count = 0 & arriving.valid then
        chosen := arriving; took_flight := true;
      elsif egress_source = FromNop then
        chosen.valid := true;
        chosen.beat.source := FromNop; chosen.beat.seq := 0;
        chosen.beat.last := true; chosen.beat.watched := false;
      end;
    else
      if replaying & queue_count > 0 then
        chosen.valid := true; chosen.beat := queue[0]; took_queue := true;
      elsif replaying & queue_count = 0 & arriving.valid then
        chosen := arriving; took_flight := true;
      elsif !replaying & stamp.valid & !stamp.beat.last
            & (FAULT = 1 | skid_count >= 1 & skid[0].last) then
        chosen := stamp; took_stamp := true;
      elsif owed & (!replaying | FAULT = 3 & queue_count = 0 & !arriving.valid)
            & !(whole_waiting & FAULT != 4) then
        chosen.valid := true;
        chosen.beat.source := FromNop; chosen.beat.seq := 0;
        chosen.beat.last := false; chosen.beat.watched := false;
      end;
    end;
  end;
  if chosen.valid then
    if chosen.beat.last then
      egress_open := false;
      undefine egress_source;
      owed := false;
      if chosen.beat.source = FromBuffer & chosen.beat.gen = gen
         & seq_dist(acked, chosen.beat.seq) >= 1
         & seq_dist(acked, chosen.beat.seq) <= stored then
        pending[slot_add(head, seq_dist(acked, chosen.beat.seq) - 1)] := false;
      end;
    else
      egress_open := true;
      egress_source := chosen.beat.source;
    end;
    merge := chosen;
  elsif merge_moves then
    merge.valid := false;
    undefine merge.beat;
  end;

  -- stamp stage: SRAM write on the first cycle
  if stamp.valid & !stamp_written then
    port_busy := true;
    slot := slot_add(head, stored);
    sram[slot][stamp.beat.last] := stamp.beat.seq;
    stamp_written := true;
    if stamp.beat.last then
      commit := true;
    end;
  end;

  -- read-ahead queue takes the SRAM output
  if took_queue then
    queue_pop();
  end;
  if arriving.valid & !took_flight then
    queue_push(arriving.beat);
  end;
  in_flight.valid := false;
  undefine in_flight.beat;

  -- replay read
  if replaying & !port_busy
     & (queue_count < READ_AHEAD_BEATS | FAULT = 6 & queue_count = READ_AHEAD_BEATS)
     & (orphan | read_offset < stored & (FAULT != 2 | read_offset < replay_limit)) then
    if orphan then
      slot := orphan_slot;
      seq := orphan_seq;
    else
      slot := slot_add(head, read_offset);
      seq := seq_add(acked, read_offset + 1);
    end;
    assert !isundefined(sram[slot][false]) & !isundefined(sram[slot][true])
      "replay read of a slot not fully written";
    assert sram[slot][read_last] = seq "replay read of the wrong flit";
    in_flight.valid := true;
    in_flight.beat.source := FromBuffer;
    in_flight.beat.seq := seq;
    in_flight.beat.last := read_last;
    in_flight.beat.watched := false;
    in_flight.beat.gen := gen;
    if orphan then
      orphan := false;
      undefine orphan_seq;
      undefine orphan_slot;
      read_last := false;
    elsif read_last then
      read_last := false;
      read_offset := read_offset + 1;
    else
      read_last := true;
    end;
  end;

  -- stamp stage loads from the skid
  if commit then
    stored := stored + 1;
    if replaying then
      pending[slot_add(head, stored - 1)] := true;
    end;
  end;
  if took_stamp then
    stamp.valid := false;
    undefine stamp.beat;
    undefine stamp_written;
  end;
  -- A new beat 0 waits in the skid during a replay, so that its SRAM write
  -- cannot delay the first replay read by a further cycle.
  if !stamp.valid & skid_count > 0
     & (skid[0].last | stored < SLOTS & (!replaying | FAULT = 7)) then
    stamp.valid := true;
    stamp.beat := skid[0];
    stamp.beat.seq := seq_add(acked, stored + 1);
    stamp_written := false;
    skid[0] := skid[1];
    undefine skid[1];
    skid_count := skid_count - 1;
  end;

  -- tl_tx
  tl_ready := skid_count < 2 & !(replaying & !tl_last & FAULT != 1)
              & !(FAULT = 1 & replaying);
  tl_fire := tl_offer & tl_ready;
  if tl_after_beat0 & !tl_offer & watch = Timing then
    watch := Excused;
  end;
  tl_after_beat0 := false;
  if tl_fire then
    undefine new_beat;
    new_beat.source := FromTl;
    new_beat.seq := 0;
    new_beat.last := tl_last;
    new_beat.watched := pick = 1 & watch = Idle & !replaying & stored < SLOTS - 1
                        & (!tl_last | tl_after_beat0);
    new_beat.gen := false;
    if new_beat.watched then
      watch := Timing;
      watch_age := 0;
    end;
    skid[skid_count] := new_beat;
    skid_count := skid_count + 1;
    tl_after_beat0 := !tl_last;
    tl_last := !tl_last;
    tl_valid := false;
  else
    tl_valid := tl_offer;
  end;

  -- ACK-retire stage, one cycle after phy_rx
  retired := 0;
  trigger := false;
  if dlp_kind != KindNone then
    retired := seq_dist(acked, dlp_number);
    assert retired <= stored "ACK/NAK outside the window";
    retire(retired);
    if dlp_kind = KindNak & stored > 0 then
      trigger := true;
    end;
  end;
  if expire & retired = 0 & !replaying then
    trigger := true;
  end;
  if nak_armed then
    nak_armed := false;
  nak_allowed := true;
  stall := 0;
    if dlp_kind = KindNak & trigger then
      nak_watch := Timing;
      nak_gen := !gen;
    else
      nak_watch := Idle;
      undefine nak_age;
    end;
  elsif trigger & nak_watch != Idle then
    nak_watch := Excused;
  end;
  if trigger then
    start_replay();
  end;

  -- replay ends when all stored flits have entered the egress
  if replaying & !orphan & !read_last & read_offset >= stored
     & queue_count = 0 & !in_flight.valid
     & !(egress_open & egress_source = FromBuffer) then
    replaying := false;
    undefine read_offset;
    undefine replay_limit;
    for i : Slot do
      assert !pending[i] "stored flit missed by the replay";
    end;
    if nak_watch != Idle & !nak_armed then
      nak_watch := Idle;
      undefine nak_age;
    end;
  end;
  if !replaying & stored = 0 then
    for i : Slot do
      pending[i] := false;
    end;
  end;

  -- phy_rx beat 1 with an ACK/NAK
  dlp_kind := rx_kind;
  if rx_kind = KindNone then
    undefine dlp_number;
  else
    dlp_number := seq_add(base, rx_count);
  end;
  if rx_kind = KindNak then
    nak_allowed := false;
  end;
  if rx_kind = KindNak & nak_watch = Idle then
    nak_watch := Timing;
    nak_armed := true;
    nak_age := 0;
  end;

  if owe then
    owed := true;
  end;

  if nak_watch = Excused & !replaying & !nak_armed then
    nak_watch := Idle;
  end;
  if (replaying | stored = SLOTS) & watch = Timing then
    watch := Excused;
  end;

  -- cycle counts
  if out_fire | !(replaying | merge.valid | output.valid | owed | egress_open | whole_waiting) then
    stall := 0;
  elsif phy_ready then
    assert stall < STALL_LIMIT "egress stalls with work to do";
    stall := stall + 1;
  end;
  if watch = Timing then
    assert watch_age < LATENCY_LIMIT "TL to PHY latency over the limit";
    watch_age := watch_age + 1;
  end;
  if watch != Timing then
    undefine watch_age;
  end;
  if nak_watch = Timing then
    assert nak_age < NAK_LIMIT "NAK to replay over the limit";
    nak_age := nak_age + 1;
  end;
  if nak_watch = Idle then
    undefine nak_age;
  end;
end;
end;

startstate
begin
  undefine skid;
  undefine stamp;
  undefine merge;
  undefine output;
  undefine sram;
  undefine queue;
  undefine in_flight;
  undefine orphan_seq;
  undefine orphan_slot;
  undefine phy_seq;
  undefine egress_source;
  undefine dlp_number;
  undefine read_offset;
  undefine replay_limit;
  undefine watch_age;
  undefine nak_age;
  undefine nak_gen;

  tl_valid := false;
  tl_last := false;
  tl_after_beat0 := false;
  skid_count := 0;
  stamp.valid := false;
  undefine stamp_written;
  merge.valid := false;
  output.valid := false;
  egress_open := false;
  phy_open := false;
  owed := false;
  acked := SEQ_TOP;
  stored := 0;
  head := 0;
  replaying := false;
  gen := false;
  read_last := false;
  orphan := false;
  in_flight.valid := false;
  queue_count := 0;
  dlp_kind := KindNone;
  sent_upto := SEQ_TOP;
  for i : Slot do
    pending[i] := false;
  end;
  watch := Idle;
  nak_watch := Idle;
  nak_armed := false;
  nak_allowed := true;
  stall := 0;
end;
