-- Culantro-RPL transmit pipeline, one rule per clk cycle.
-- Left out: the receive path (the partner's ACK/NAK, owed ACKs and timer
-- expiry are free inputs, limited to flits already sent), retraining,
-- link-down, resets, the ring, flit contents beyond the number, the replay
-- count, and a PHY transmit skid (the output register stalls on phy_tx_ready).

const
  SEQ_TOP : 3;
  SLOTS : 2;
  READ_AHEAD_BEATS : 2;
  LATENCY_LIMIT : 5;
  NAK_LIMIT : 8;
  RESEND_LIMIT : 8;
  INSERT_LIMIT : 7;
  STALL_LIMIT : 8;

  -- make runs NAKs and timer expiry as inputs (REPLAY 1) and, apart, the
  -- TL to PHY latency watch on a chosen beat (WATCH 1), which only counts
  -- beats that see no replay anyway.
  REPLAY : 1;
  WATCH : 0;

  -- Final revision: selective NAK as a further input, with the second read
  -- pointer and the request list. NAK and EXPIRE let the selective settings
  -- leave out the plain NAK or the timer expiry to keep the run short.
  SELECTIVE : 0;
  NAK : 1;
  EXPIRE : 1;

  -- 0 is the design. Each other value puts back one rejected rule so that
  -- make can show the model catches it.
  FAULT : 0;

type
  Seq : 0..SEQ_TOP;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;
  Source : enum { FromTl, FromBuffer, FromNop };
  Kind : enum { KindNone, KindAck, KindNak, KindSelective };
  Watch : enum { Idle, Timing, Excused };
  QueueIndex : 0..READ_AHEAD_BEATS-1;
  QueueDepth : 0..READ_AHEAD_BEATS;
  Age : 0..NAK_LIMIT + RESEND_LIMIT;
  Stall : 0..STALL_LIMIT;

  Beat : record
    source : Source;
    seq : Seq;
    last : boolean;
    watched : boolean;
    gen : boolean;
    resend : boolean;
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

  -- selective resend: remembered number and its left flag, pending entry,
  -- second read pointer (issued entry, beat 1 still to read)
  remembered : Seq;
  left : boolean;
  request : Seq;
  request_gen : boolean;
  resend_seq : Seq;
  resend_slot : Slot;
  egress_resend : boolean;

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
  nak_resend : boolean;
  nak_insert : boolean;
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

-- a pending or issued resend holds new flits and NOPs back
function read_busy() : boolean;
begin
  return replaying | request != 0 | resend_seq != 0;
end;

-- the timer holds until the resend's last beat enters the egress
function resend_busy() : boolean;
begin
  if request != 0 | resend_seq != 0 | egress_resend then
    return true;
  end;
  if in_flight.valid then
    if in_flight.beat.resend then
      return true;
    end;
  end;
  for i : QueueIndex do
    if i < queue_count then
      if queue[i].resend then
        return true;
      end;
    end;
  end;
  return false;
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
    kept : QueueDepth;
begin
  -- resent beats stay, an issued resend always completes
  need := egress_open & egress_source = FromBuffer & !egress_resend & FAULT != 5;
  kept := 0;
  for i : QueueIndex do
    if i < queue_count then
      if queue[i].resend | need & i = 0 & queue[i].last then
        if !queue[i].resend then
          need := false;
        end;
        queue[kept] := queue[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : QueueIndex do
    if i >= kept then
      undefine queue[i];
    end;
  end;
  queue_count := kept;

  if in_flight.valid then
    if need & in_flight.beat.last & !in_flight.beat.resend then
      need := false;
    elsif !in_flight.beat.resend then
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

  -- M is always A+1, so any retirement retires it and drops its request
  if SELECTIVE = 1 & count > 0 then
    remembered := 0;
    left := false;
    request := 0;
  end;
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
  request := 0;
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
  & (expire -> stored > 0 & !replaying & REPLAY = 1 & EXPIRE = 1 & !resend_busy())
  & (rx_kind = KindNak -> REPLAY = 1 & NAK = 1 & nak_allowed)
  -- With so few numbers, one past a full window would read as A itself.
  & (rx_kind = KindSelective -> SELECTIVE = 1 & nak_allowed & rx_count + 1 < SEQ_TOP)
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
  busy : boolean;
  distance : 0..SEQ_TOP;
  registered : Count;
  repeat : boolean;
  requested : boolean;
  had_request : boolean;
  old_gen : boolean;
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
  busy := read_busy();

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

    if !output.beat.last & output.beat.source != FromNop
       & remembered != 0 & output.beat.seq = remembered then
      left := true;
    end;

    if output.beat.source = FromBuffer & !output.beat.last
       & nak_watch != Idle & !nak_armed & output.beat.gen = nak_gen
       & output.beat.resend = nak_resend then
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
        chosen.beat.resend := false;
      end;
    else
      if (replaying | SELECTIVE = 1) & queue_count > 0 then
        chosen.valid := true; chosen.beat := queue[0]; took_queue := true;
      elsif (replaying | SELECTIVE = 1) & queue_count = 0 & arriving.valid then
        chosen := arriving; took_flight := true;
      elsif !busy & stamp.valid & !stamp.beat.last
            & (FAULT = 1 | skid_count >= 1 & skid[0].last) then
        chosen := stamp; took_stamp := true;
      elsif owed & (!busy | FAULT = 3 & queue_count = 0 & !arriving.valid)
            & !(whole_waiting & FAULT != 4) then
        chosen.valid := true;
        chosen.beat.source := FromNop; chosen.beat.seq := 0;
        chosen.beat.last := false; chosen.beat.watched := false;
        chosen.beat.resend := false;
      end;
    end;
  end;
  if chosen.valid then
    if chosen.beat.last then
      egress_open := false;
      undefine egress_source;
      egress_resend := false;
      owed := false;
      if chosen.beat.source = FromBuffer & chosen.beat.gen = gen & !chosen.beat.resend
         & seq_dist(acked, chosen.beat.seq) >= 1
         & seq_dist(acked, chosen.beat.seq) <= stored then
        pending[slot_add(head, seq_dist(acked, chosen.beat.seq) - 1)] := false;
      end;
    else
      egress_open := true;
      egress_source := chosen.beat.source;
      egress_resend := chosen.beat.resend;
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

  -- resend read: beat 1 of an issued resend first, a pending one only at a
  -- flit boundary of the replay reads
  if SELECTIVE = 1 & !port_busy & queue_count < READ_AHEAD_BEATS & !orphan
     & (resend_seq != 0
        | request != 0 & !(replaying & read_last & FAULT != 8)
        & !(replaying & FAULT = 9)) then
    if resend_seq != 0 then
      slot := resend_slot;
      seq := resend_seq;
      in_flight.beat.last := true;
      resend_seq := 0;
      undefine resend_slot;
    else
      assert seq_dist(acked, request) >= 1 & seq_dist(acked, request) <= stored
        "resend of a flit not stored";
      slot := slot_add(head, seq_dist(acked, request) - 1);
      seq := request;
      in_flight.beat.last := false;
      resend_seq := request;
      resend_slot := slot;
      request := 0;
    end;
    assert !isundefined(sram[slot][false]) & !isundefined(sram[slot][true])
      "resend read of a slot not fully written";
    assert sram[slot][in_flight.beat.last] = seq "resend read of the wrong flit";
    port_busy := true;
    in_flight.valid := true;
    in_flight.beat.source := FromBuffer;
    in_flight.beat.seq := seq;
    in_flight.beat.watched := false;
    in_flight.beat.gen := request_gen;
    in_flight.beat.resend := true;
  end;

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
    in_flight.beat.resend := false;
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
     & (skid[0].last | stored < SLOTS & (!read_busy() | FAULT = 7)) then
    stamp.valid := true;
    stamp.beat := skid[0];
    stamp.beat.seq := seq_add(acked, stored + 1);
    stamp_written := false;
    skid[0] := skid[1];
    undefine skid[1];
    skid_count := skid_count - 1;
  end;

  -- tl_tx
  tl_ready := skid_count < 2 & !(read_busy() & !tl_last & FAULT != 1)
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
    new_beat.resend := false;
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
  repeat := false;
  requested := false;
  had_request := request != 0;
  old_gen := request_gen;
  if dlp_kind = KindSelective then
    -- U is the registered count, before a commit in this cycle
    distance := seq_dist(acked, dlp_number);
    registered := stored;
    if commit then
      registered := stored - 1;
    end;
    assert distance >= 1 & distance <= registered + 1 "selective NAK outside the window";
    if distance = registered + 1 then
      retired := registered;
      retire(retired);
      if stored > 0 then
        trigger := true;
      end;
    elsif remembered != 0 & dlp_number = remembered then
      if left then
        trigger := true;
        repeat := true;
      end;
    else
      -- has the replay read beat 0 of K yet
      requested := !replaying | distance - 1 < read_offset
                   | distance - 1 = read_offset & read_last & !orphan;
      retired := distance - 1;
      retire(retired);
      remembered := dlp_number;
      left := false;
    end;
  elsif dlp_kind != KindNone then
    retired := seq_dist(acked, dlp_number);
    assert retired <= stored "ACK/NAK outside the window";
    retire(retired);
    if dlp_kind = KindNak & stored > 0 then
      trigger := true;
    end;
  end;
  if expire & retired = 0 & !replaying then
    trigger := true;
    if requested then
      requested := false;
      remembered := 0;
      left := false;
    end;
  end;
  if requested then
    request := dlp_number;
    request_gen := !request_gen;
  end;
  if nak_armed then
    nak_armed := false;
  nak_allowed := true;
  stall := 0;
    if (dlp_kind = KindNak | dlp_kind = KindSelective) & trigger then
      nak_watch := Timing;
      nak_gen := !gen;
      nak_resend := false;
    elsif requested then
      nak_watch := Timing;
      nak_gen := request_gen;
      nak_resend := true;
      nak_insert := replaying;
    else
      nak_watch := Idle;
      undefine nak_age;
    end;
  elsif trigger & nak_watch != Idle then
    nak_watch := Excused;
  end;
  if trigger then
    start_replay();
    if !repeat then
      remembered := 0;
    end;
    left := false;
  end;
  if had_request & (request = 0 | request_gen != old_gen)
     & nak_watch = Timing & nak_resend & !nak_armed then
    nak_watch := Excused;
  end;

  -- replay ends when all stored flits have entered the egress
  if replaying & !orphan & !read_last & read_offset >= stored
     & queue_count = 0 & !in_flight.valid
     & !(egress_open & egress_source = FromBuffer) & resend_seq = 0 then
    replaying := false;
    undefine read_offset;
    undefine replay_limit;
    for i : Slot do
      assert !pending[i] "stored flit missed by the replay";
    end;
    if nak_watch != Idle & !nak_armed & !nak_resend then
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
  elsif rx_kind = KindSelective then
    dlp_number := seq_add(base, rx_count + 1);
  else
    dlp_number := seq_add(base, rx_count);
  end;
  if rx_kind = KindNak | rx_kind = KindSelective then
    nak_allowed := false;
  end;
  if (rx_kind = KindNak | rx_kind = KindSelective) & nak_watch = Idle then
    nak_watch := Timing;
    nak_armed := true;
    nak_age := 0;
  end;

  if owe then
    owed := true;
  end;

  if nak_watch = Excused & !replaying & !nak_armed & !resend_busy() then
    nak_watch := Idle;
  end;
  if (replaying | stored = SLOTS) & watch = Timing then
    watch := Excused;
  end;

  -- cycle counts
  if out_fire | !(read_busy() | merge.valid | output.valid | owed | egress_open | whole_waiting
                  | queue_count > 0 | in_flight.valid) then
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
  if nak_watch = Timing & nak_resend & nak_insert then
    assert nak_age < INSERT_LIMIT "selective NAK to resend over the limit";
    nak_age := nak_age + 1;
  elsif nak_watch = Timing & nak_resend then
    assert nak_age < RESEND_LIMIT "selective NAK to resend over the limit";
    nak_age := nak_age + 1;
  elsif nak_watch = Timing then
    assert nak_age < NAK_LIMIT "NAK to replay over the limit";
    nak_age := nak_age + 1;
  end;
  if nak_watch = Idle then
    undefine nak_age;
  end;

  -- idle fields of the selective settings
  if SELECTIVE = 1 then
    if nak_watch != Timing then
      undefine nak_age;
    end;
    if nak_watch = Idle then
      undefine nak_gen;
      nak_resend := false;
    end;
    if !nak_resend then
      nak_insert := false;
    end;
    if !resend_busy() & !(nak_watch != Idle & nak_resend) then
      request_gen := false;
    end;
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
  undefine resend_slot;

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
  nak_resend := false;
  nak_insert := false;
  remembered := 0;
  left := false;
  request := 0;
  request_gen := false;
  resend_seq := 0;
  egress_resend := false;
  stall := 0;
end;
