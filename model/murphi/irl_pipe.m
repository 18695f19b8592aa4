-- Gaylord-IRL retry pipeline

const
  SEQ : 8;
  HELD : 3;
  FLITS : 4;
  START_SEQ : 6;
  RT_ACK : 6;
  FWD_MIN : 1;
  FWD_MAX : 2;
  TURN : 2;
  REV : 2;
  FAB_DEPTH : 2;
  MISS_MAX : 1;
  CORRUPT_MAX : 3;
  PERMIT_MAX : 3;
  NAK_REPEAT : RT_ACK - 1;
  BREAK : 0;

  -- rule choices
  NAK_ON_BAD : true;
  IGNORE_STALE_NAK : true;
  NAK_EVERY_SLOT : true;
  COUNT_REPLAYS : true;

type
  seq_t : 0 .. SEQ - 1;
  dist_t : 0 .. SEQ - 1;
  flit_t : 0 .. FLITS;
  held_t : 0 .. HELD;
  fwd_t : 0 .. FWD_MAX - 1;
  rt_t : 0 .. RT_ACK - 1;
  turn_t : 0 .. TURN - 1;
  rev_t : 0 .. REV - 1;
  kind_t : enum { DATA, IDLE, REPLAY, BAD };

  -- frame on the way to the far tile
  frame_t : record
    kind : kind_t;
    seq : seq_t;
    flit : flit_t;
  end;

  -- answer on the way back: the far receiver's drop state when it was chosen
  answer_t : record
    bad : boolean;
    drop : boolean;
    deliver : seq_t;
  end;

  -- what was sent in one slot: DATA seq, REPLAY seq or neither
  record_t : record
    kind : kind_t;
    seq : seq_t;
  end;

var
  -- sender at the top
  wr : seq_t;
  snd : seq_t;
  ack : seq_t;
  buf : array [seq_t] of flit_t;
  fab_flop : flit_t;
  replay : seq_t;
  sent : array [rt_t] of record_t;
  own_drop : 0 .. RT_ACK;
  own_nak : boolean;
  permits : 0 .. PERMIT_MAX;

  -- seam and tile paths
  fwd_delay : FWD_MIN .. FWD_MAX;
  fwd : array [fwd_t] of frame_t;
  turn : array [turn_t] of answer_t;
  rev : array [rev_t] of answer_t;

  -- far receiver in the tile
  check : seq_t;
  check_late : seq_t;
  deliver : seq_t;
  drop : boolean;
  miss : 0 .. MISS_MAX;
  lost : boolean;
  nak_now : boolean;
  nak_timer : 0 .. NAK_REPEAT;
  out_flit : flit_t;

  -- far top
  credits : 0 .. FAB_DEPTH;
  ready : boolean;

  -- ghost state
  next_id : flit_t;
  expect : flit_t;
  corruptions : 0 .. CORRUPT_MAX;

-- common functions

function dist(a : seq_t; b : seq_t) : dist_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function held() : held_t;
var d : dist_t;
begin
  d := dist(wr, ack);
  if d > HELD then
    error "retry buffer holds more than its depth";
  end;
  return d;
end;

procedure add_permit();
begin
  if permits < PERMIT_MAX then
    permits := permits + 1;
  end;
end;

-- a REPLAY from q is decided or was sent within the last RT_ACK slots
function replay_outstanding(q : seq_t) : boolean;
begin
  if !isundefined(replay) then
    if replay = q then
      return true;
    end;
  end;
  for i : rt_t do
    if !isundefined(sent[i].kind) then
      if sent[i].kind = REPLAY & sent[i].seq = q then
        return true;
      end;
    end;
  end;
  return false;
end;

-- free the oldest held slot
procedure free_slot();
begin
  if buf[ack] >= expect then
    error "acknowledgement frees a flit that the receiver did not take";
  end;
  undefine buf[ack];
  ack := (ack + 1) % SEQ;
end;

procedure start_replay(q : seq_t);
begin
  if dist(q, ack) > dist(wr, ack) then
    error "NAK names a sequence that is not held";
  end;
  if IGNORE_STALE_NAK & replay_outstanding(q) then
    return;
  end;
  while ack != q do
    free_slot();
  end;
  snd := q;
  replay := q;

  -- earlier slots are answered by the replay
  for i : rt_t do
    if !isundefined(sent[i].kind) then
      if sent[i].kind = DATA then
        sent[i].kind := IDLE;
        undefine sent[i].seq;
      end;
    end;
  end;
end;

-- answer to the slot sent RT_ACK cycles ago
procedure take_answer(a : answer_t);
var r : record_t;
begin
  r := sent[0];
  for i := 1 to RT_ACK - 1 do
    sent[i - 1] := sent[i];
  end;
  undefine sent[RT_ACK - 1];

  if a.bad then
    if NAK_EVERY_SLOT then
      if own_drop = 0 then
        own_drop := RT_ACK;
      end;
    else
      own_nak := true;
    end;
    start_replay(ack);
  elsif a.drop then
    start_replay(a.deliver);
  elsif r.kind = DATA then
    if r.seq != ack then
      error "acknowledgement out of order";
    end;
    free_slot();
  end;
end;

-- choose the frame for this slot
procedure select_frame(var f : frame_t; var r : record_t);
begin
  undefine f;
  undefine r;
  f.kind := IDLE;
  r.kind := IDLE;

  if !isundefined(replay) then
    f.kind := REPLAY;
    f.seq := replay;
    r.kind := REPLAY;
    r.seq := replay;
    undefine replay;
    if permits = 0 & COUNT_REPLAYS then
      error "replay without a corruption or drop to start it";
    end;
    if permits > 0 then
      permits := permits - 1;
    end;
  elsif own_drop = 0 & !own_nak & snd != wr then
    f.kind := DATA;
    f.seq := snd;
    f.flit := buf[snd];
    r.kind := DATA;
    r.seq := snd;
    snd := (snd + 1) % SEQ;
  end;
  own_nak := false;
end;

-- far tile judges one frame
procedure judge(f : frame_t);
var matched : boolean;
    base : seq_t;
begin
  undefine out_flit;

  if f.kind = BAD then
    nak_now := !drop | NAK_ON_BAD;
    drop := true;
    if miss = MISS_MAX then
      lost := true;
    else
      miss := miss + 1;
    end;
    return;
  end;

  if f.kind = REPLAY then
    if dist(deliver, f.seq) > HELD then
      error "REPLAY skips frames that were never delivered";
    end;
    check := f.seq;
    drop := false;
    miss := 0;
    lost := false;
    return;
  end;

  if f.kind = IDLE then
    return;
  end;

  -- DATA
  if BREAK = 5 then
    base := check_late;
  else
    base := check;
  end;
  matched := false;
  for k := 0 to MISS_MAX do
    if !matched & !lost & k <= miss & f.seq = (base + k) % SEQ then
      matched := true;
    end;
  end;
  if !matched then
    if !drop then
      error "good DATA frame judged bad";
    end;
    nak_now := NAK_ON_BAD;
    if miss = MISS_MAX then
      lost := true;
    else
      miss := miss + 1;
    end;
    return;
  end;
  check := (f.seq + 1) % SEQ;
  miss := 0;

  if drop then
    return;
  end;
  if f.seq != deliver then
    if dist(deliver, f.seq) > HELD then
      error "DATA ahead of deliver_seq";
    end;
    return;
  end;
  if !ready then
    nak_now := true;
    drop := true;
    add_permit();
    return;
  end;

  if f.flit != expect then
    error "flit lost, repeated or out of order";
  end;
  expect := expect + 1;
  out_flit := f.flit;
  deliver := (deliver + 1) % SEQ;
end;

-- one core cycle
procedure cycle(offer : boolean; returned : boolean; bad_fwd : boolean; bad_rev : boolean);
var f : frame_t;
    r : record_t;
    a : answer_t;
    arriving : frame_t;
    delivered : boolean;
    late : seq_t;
begin
  -- far top takes last cycle's delivery
  delivered := !isundefined(out_flit);
  if delivered then
    if credits = 0 then
      error "delivery without a fabric credit";
    end;
    credits := credits - 1;
  end;
  if returned & credits < FAB_DEPTH then
    credits := credits + 1;
  end;

  -- far tile judges the arriving frame
  arriving := fwd[fwd_delay - 1];
  if bad_fwd then
    undefine arriving;
    arriving.kind := BAD;
  end;
  late := check;
  judge(arriving);
  if BREAK = 5 then
    check_late := late;
  end;

  -- far top sets frm_rx_ready for the next cycle
  if BREAK = 2 then
    ready := credits > 0;
  else
    ready := credits > (!isundefined(out_flit) ? 1 : 0);
  end;

  -- answer reaches our top
  a := rev[REV - 1];
  if bad_rev then
    undefine a;
    a.bad := true;
  end;
  take_answer(a);

  -- far side chooses its frame from its drop state
  for i := REV - 1 to 1 by -1 do
    rev[i] := rev[i - 1];
  end;
  rev[0] := turn[TURN - 1];
  for i := TURN - 1 to 1 by -1 do
    turn[i] := turn[i - 1];
  end;
  undefine turn[0];
  turn[0].bad := false;
  if drop & !NAK_EVERY_SLOT then
    if nak_now then
      nak_timer := 0;
    elsif nak_timer = NAK_REPEAT - 1 then
      nak_now := true;
      nak_timer := 0;
    else
      nak_timer := nak_timer + 1;
    end;
  else
    undefine nak_timer;
  end;
  if NAK_EVERY_SLOT then
    turn[0].drop := drop;
  else
    turn[0].drop := nak_now;
  end;
  if turn[0].drop then
    turn[0].deliver := deliver;
  end;
  nak_now := false;

  -- our top sends, bypassing the fabric flop into the frame
  if !isundefined(fab_flop) then
    if held() = HELD then
      error "flit written into a full retry buffer";
    end;
    buf[wr] := fab_flop;
    wr := (wr + 1) % SEQ;
    undefine fab_flop;
  end;
  select_frame(f, r);
  sent[RT_ACK - 1] := r;

  for i := FWD_MAX - 1 to 1 by -1 do
    fwd[i] := fwd[i - 1];
  end;
  fwd[0] := f;

  -- fabric offers a flit against a free slot
  if offer then
    if next_id < FLITS & held() < HELD then
      fab_flop := next_id;
      next_id := next_id + 1;
    end;
  end;

  if own_drop > 0 then
    own_drop := own_drop - 1;
  end;
end;

-- rules

ruleset offer : boolean; returned : boolean; bad_fwd : boolean; bad_rev : boolean do
  rule "cycle"
    (!bad_fwd & !bad_rev | corruptions < CORRUPT_MAX)
    & !(bad_fwd & bad_rev)
  ==>
  begin
    if bad_fwd | bad_rev then
      corruptions := corruptions + 1;
      add_permit();
    end;
    cycle(offer, returned, bad_fwd, bad_rev);
  end;
end;

-- start states

ruleset delay : FWD_MIN .. FWD_MAX do
  startstate "round trip"
  begin
    wr := START_SEQ;
    snd := START_SEQ;
    ack := START_SEQ;
    undefine buf;
    undefine fab_flop;
    undefine replay;
    undefine sent;
    for i : rt_t do
      sent[i].kind := IDLE;
    end;
    own_drop := 0;
    own_nak := false;
    permits := 0;

    fwd_delay := delay;
    undefine fwd;
    for i : fwd_t do
      fwd[i].kind := IDLE;
    end;
    undefine turn;
    for i : turn_t do
      turn[i].bad := false;
      turn[i].drop := false;
    end;
    undefine rev;
    for i : rev_t do
      rev[i].bad := false;
      rev[i].drop := false;
    end;

    check := START_SEQ;
    if BREAK = 5 then
      check_late := START_SEQ;
    else
      undefine check_late;
    end;
    deliver := START_SEQ;
    drop := false;
    miss := 0;
    lost := false;
    nak_now := false;
    undefine nak_timer;
    undefine out_flit;

    credits := FAB_DEPTH;
    ready := true;

    next_id := 0;
    expect := 0;
    corruptions := 0;
  end;
end;

-- properties

invariant "held slots defined, free slots undefined"
  forall i : seq_t do
    (dist(i, ack) < dist(wr, ack)) = !isundefined(buf[i])
  end;

invariant "sender pointers in order"
  dist(snd, ack) <= dist(wr, ack);

liveness "every flit can still be delivered"
  next_id = FLITS & expect = FLITS & ack = wr;
