-- Gaylord-IRL link messages

const
  LINKS : 1;
  SEQ : 8;
  HELD : 3;
  LOOP : 3;
  FLITS : 3;
  FILLER : FLITS;
  FILLS : 1;
  DEAD_LINK : false;
  START_RUN : false;
  START_SEQ : 0;
  FAB_DEPTH : 1;
  MISS_MAX : 1;
  CORRUPT_MAX : 2;
  RESET_MAX : 1;
  LINKUP_MAX : 1;
  PERMIT_MAX : 3;
  COUNT_REPLAYS : true;
  REPEAT : LOOP + 3;
  BREAK : 0;

  -- rule choices
  MISS_ON_DATA_ONLY : true;
  EARLY_NAK : true;
  NAK_ON_BAD : true;
  IGNORE_STALE_NAK : true;
  NAK_IN_CONTROL : true;
  COUNT_DOWN_LOSS : true;
  DOWN_HOLD : true;

  -- answer records
  REC_REPLAY : SEQ;
  REC_CONTROL : 2 * SEQ;

type
  end_t : enum { A, B };
  link_t : 0 .. LINKS - 1;
  seq_t : 0 .. SEQ - 1;
  dist_t : 0 .. SEQ - 1;
  flit_t : 0 .. FLITS;
  loop_t : 0 .. LOOP;
  slot_t : 0 .. LOOP - 1;
  rec_t : 0 .. 2 * SEQ;
  held_t : 0 .. HELD;
  state_t : enum { DOWN, SYNC, RUN };
  kind_t : enum { DATA, CONTROL };
  ctype_t : enum { IDLE, NAK, REPLAY, MARKER, ECHO };
  retire_t : enum { STEADY, WAIT_EMPTY, MOVING, DONE };

  frame_t : record
    kind : kind_t;
    seq : seq_t;
    flit : flit_t;
    ctype : ctype_t;
    state : state_t;
    row : boolean;
    drop : boolean;
    deliver : seq_t;
  end;

  channel_t : record
    count : loop_t;
    frames : array [slot_t] of frame_t;
  end;

  sender_t : record
    state : state_t;
    far_run : boolean;
    hold : loop_t;
    wr : seq_t;
    snd : seq_t;
    ack : seq_t;
    buf : array [seq_t] of flit_t;
    rec : array [slot_t] of rec_t;
    replay : seq_t;
    nak : boolean;
    echo : seq_t;
    marker : seq_t;
    marker_send : boolean;
    marker_timer : 0 .. REPEAT;
    echoed : boolean;
    permits : 0 .. PERMIT_MAX;
  end;

  receiver_t : record
    check : seq_t;
    deliver : seq_t;
    drop : boolean;
    miss : 0 .. MISS_MAX;
    lost : boolean;
    nak_timer : 0 .. REPEAT;
    row : boolean;
    row_seq : seq_t;
    wait : boolean;
    next_row : boolean;
    next_seq : seq_t;
  end;

var
  snd : array [link_t] of array [end_t] of sender_t;
  rcv : array [link_t] of array [end_t] of receiver_t;
  chan : array [link_t] of array [end_t] of channel_t;

  -- row state at each end
  tx_link : array [end_t] of link_t;
  granted : array [end_t] of held_t;
  fab_credit : array [end_t] of held_t;
  rx_credit : array [end_t] of 0 .. FAB_DEPTH;
  retire : retire_t;
  dead : array [end_t] of boolean;
  failed : boolean;
  fills : array [link_t] of 0 .. FILLS;

  -- ghost state
  next_id : array [end_t] of flit_t;
  expect : array [end_t] of flit_t;
  resume : array [end_t] of flit_t;
  corruptions : 0 .. CORRUPT_MAX;
  resets : 0 .. RESET_MAX;
  linkups : 0 .. LINKUP_MAX;

-- common functions

function other(x : end_t) : end_t;
begin
  if x = A then
    return B;
  end;
  return A;
end;

function dist(a : seq_t; b : seq_t) : dist_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function held(l : link_t; x : end_t) : held_t;
var d : dist_t;
begin
  d := dist(snd[l][x].wr, snd[l][x].ack);
  if d > HELD then
    error "retry buffer holds more than its depth";
  end;
  return d;
end;

function has_tx_row(x : end_t) : boolean;
begin
  return LINKS = 1 | x = A;
end;

function tx_row_on(l : link_t; x : end_t) : boolean;
begin
  return has_tx_row(x) & tx_link[x] = l;
end;

function dead_link(l : link_t; x : end_t) : boolean;
begin
  return LINKS = 2 & l = 0 & dead[x];
end;

procedure add_permit(l : link_t; x : end_t);
begin
  if snd[l][x].permits < PERMIT_MAX then
    snd[l][x].permits := snd[l][x].permits + 1;
  end;
end;

-- grant credits for free slots
procedure grant(x : end_t);
var free : held_t;
begin
  if has_tx_row(x) then
    free := HELD - held(tx_link[x], x);
    while granted[x] < free do
      granted[x] := granted[x] + 1;
      if fab_credit[x] = HELD then
        error "fabric holds more credits than the retry buffer has slots";
      end;
      fab_credit[x] := fab_credit[x] + 1;
    end;
  end;
end;

-- free the oldest held slot
procedure free_slot(l : link_t; x : end_t);
var y : end_t;
    s : seq_t;
    f : flit_t;
begin
  y := other(x);
  s := snd[l][x].ack;
  f := snd[l][x].buf[s];
  if f != FILLER then
    if f >= expect[y] then
      error "acknowledgement frees a flit that the receiver did not take";
    end;
  elsif dist(rcv[l][y].deliver, s) = 0 | dist(rcv[l][y].deliver, s) > HELD then
    error "acknowledgement frees filler that the receiver did not take";
  end;
  undefine snd[l][x].buf[s];
  snd[l][x].ack := (s + 1) % SEQ;
end;

-- restart a link end
procedure enter_down(l : link_t; x : end_t; count_loss : boolean);
var n : held_t;
begin
  n := held(l, x);
  if tx_row_on(l, x) & n > 0 then
    if LINKS = 2 & !count_loss then
      error "row flits discarded without being counted";
    end;
    resume[other(x)] := next_id[x];
  end;

  alias s : snd[l][x] do
    s.state := DOWN;
    s.far_run := false;
    if DOWN_HOLD then
      s.hold := LOOP;
    end;
    s.wr := 0;
    s.snd := 0;
    s.ack := 0;
    for i : seq_t do
      undefine s.buf[i];
    end;
    for i : slot_t do
      undefine s.rec[i];
    end;
    undefine s.replay;
    s.nak := false;
    undefine s.echo;
  end;

  alias r : rcv[l][x] do
    r.check := 0;
    r.deliver := 0;
    r.drop := false;
    r.miss := 0;
    r.lost := false;
    undefine r.nak_timer;
  end;
end;

-- a REPLAY from q is decided and not yet answered
function replay_outstanding(l : link_t; x : end_t; q : seq_t) : boolean;
begin
  alias s : snd[l][x] do
    if !isundefined(s.replay) then
      if s.replay = q then
        return true;
      end;
    end;
    for i : slot_t do
      if !isundefined(s.rec[i]) then
        if s.rec[i] = REC_REPLAY + q then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- NAK at q, or a bad answer taken as a NAK at ack_seq
procedure start_replay(l : link_t; x : end_t; q : seq_t);
begin
  alias s : snd[l][x] do
    if dist(q, s.ack) > dist(s.wr, s.ack) then
      error "NAK names a sequence that is not held";
    end;
    if IGNORE_STALE_NAK & replay_outstanding(l, x, q) then
      return;
    end;
    while s.ack != q do
      free_slot(l, x);
    end;
    s.snd := q;
    s.replay := q;
    for i : slot_t do
      undefine s.rec[i];
    end;
  end;
end;

-- acknowledge the DATA frame that a good answer belongs to
procedure take_ack(l : link_t; x : end_t; answered : rec_t);
begin
  if isundefined(answered) then
    return;
  end;
  if answered >= SEQ then
    return;
  end;
  if answered != snd[l][x].ack then
    error "acknowledgement out of order";
  end;
  free_slot(l, x);
end;

-- receiver asks for a NAK
procedure request_nak(l : link_t; x : end_t);
begin
  if !NAK_IN_CONTROL then
    snd[l][x].nak := true;
  end;
  undefine rcv[l][x].nak_timer;
end;

-- frame judged bad at the receiver
procedure receive_bad(l : link_t; x : end_t);
begin
  alias r : rcv[l][x] do
    if !r.drop then
      r.drop := true;
      request_nak(l, x);
      add_permit(l, other(x));
    elsif NAK_ON_BAD then
      request_nak(l, x);
    end;
    if r.miss = MISS_MAX then
      r.lost := true;
    else
      r.miss := r.miss + 1;
    end;
  end;
end;

-- bad frame reported to the top, which takes it as a NAK at ack_seq
procedure judged_bad(l : link_t; x : end_t);
begin
  receive_bad(l, x);
  if snd[l][x].far_run then
    start_replay(l, x, snd[l][x].ack);
  end;
end;

-- another link still carries the row
function other_row(l : link_t; x : end_t) : boolean;
begin
  for k : link_t do
    if k != l & rcv[k][x].row then
      return true;
    end;
  end;
  return false;
end;

-- switch the receive row at its marker sequence
procedure row_switch(l : link_t; x : end_t);
begin
  alias r : rcv[l][x] do
    if !isundefined(r.next_seq) then
      if r.deliver = r.next_seq | BREAK = 6 then
        r.row := r.next_row;
        r.row_seq := r.next_seq;
        r.wait := r.row & other_row(l, x);
        undefine r.next_row;
        undefine r.next_seq;
      end;
    end;
  end;

  -- release a new link once the old one has let the row go
  for k : link_t do
    if rcv[k][x].wait & !other_row(k, x) then
      rcv[k][x].wait := false;
    end;
  end;
end;

function rx_ready(l : link_t; x : end_t) : boolean;
begin
  if !rcv[l][x].row then
    return true;
  end;
  if rx_credit[x] = 0 then
    return false;
  end;
  return !rcv[l][x].wait;
end;

-- pass a flit to the fabric and check it against the stream
procedure deliver_flit(x : end_t; f : flit_t);
begin
  if f = FILLER then
    error "filler delivered to a row";
  end;
  if f < expect[x] then
    error "flit repeated or out of order";
  end;
  if f > expect[x] then
    if isundefined(resume[x]) then
      error "flit lost";
    elsif f > resume[x] then
      error "flit lost";
    end;
  end;
  expect[x] := f + 1;
  if !isundefined(resume[x]) then
    if expect[x] > resume[x] then
      undefine resume[x];
    end;
  end;
  rx_credit[x] := rx_credit[x] - 1;
end;

-- good DATA frame at the receiver
procedure receive_data(l : link_t; x : end_t; f : frame_t);
var matched : boolean;
begin
  alias r : rcv[l][x] do
    if r.lost then
      judged_bad(l, x);
      return;
    end;

    matched := false;
    for k := 0 to MISS_MAX do
      if !matched & k <= r.miss & f.seq = (r.check + k) % SEQ then
        matched := true;
      end;
    end;
    if !matched then
      if !r.drop then
        error "good DATA frame judged bad";
      end;
      judged_bad(l, x);
      return;
    end;
    r.check := (f.seq + 1) % SEQ;
    r.miss := 0;

    if r.drop then
      return;
    end;

    if f.seq != r.deliver then
      if dist(r.deliver, f.seq) > HELD then
        error "DATA ahead of deliver_seq";
      end;
      if BREAK = 7 then
        r.drop := true;
        request_nak(l, x);
      end;
      return;
    end;

    row_switch(l, x);
    if !rx_ready(l, x) then
      r.drop := true;
      request_nak(l, x);
      add_permit(l, other(x));
      return;
    end;

    if r.row then
      deliver_flit(x, f.flit);
    elsif f.flit != FILLER then
      error "row flit taken on a link that carries no row";
    end;
    r.deliver := (r.deliver + 1) % SEQ;
    row_switch(l, x);
  end;
end;

-- good CONTROL frame in RUN
procedure receive_control(l : link_t; x : end_t; f : frame_t; answered : rec_t);
begin
  if f.ctype = NAK then
    start_replay(l, x, f.seq);
    return;
  end;

  if f.drop then
    start_replay(l, x, f.deliver);
  else
    take_ack(l, x, answered);
  end;

  alias r : rcv[l][x] do
    if !MISS_ON_DATA_ONLY then
      r.miss := 0;
    end;

    if f.ctype = REPLAY then
      if dist(r.deliver, f.seq) > HELD then
        error "REPLAY skips frames that were never delivered";
      end;
      r.check := f.seq;
      r.drop := false;
      r.miss := 0;
      r.lost := false;
      undefine r.nak_timer;
    elsif f.ctype = MARKER then
      if LINKS = 1 then
        error "MARKER on a single link";
      end;
      if !(f.row = r.row & f.seq = r.row_seq) then
        if isundefined(r.next_seq) then
          r.next_row := f.row;
          r.next_seq := f.seq;
        elsif !(f.row = r.next_row & f.seq = r.next_seq) then
          error "second MARKER before the first took effect";
        end;
      end;
      snd[l][x].echo := f.seq;
      row_switch(l, x);
    elsif f.ctype = ECHO then
      alias s : snd[l][x] do
        if isundefined(s.marker) then
          if retire != DONE & !dead_link(l, x) then
            error "ECHO without a MARKER";
          end;
        elsif f.seq = s.marker then
          s.echoed := true;
          undefine s.marker_timer;
        else
          error "ECHO of another MARKER";
        end;
      end;
    end;
  end;
end;

-- take one frame from the far end
procedure receive(l : link_t; x : end_t; bad : boolean);
var y : end_t;
    f : frame_t;
    answered : rec_t;
begin
  y := other(x);

  alias c : chan[l][y] do
    f := c.frames[0];
    for i := 1 to LOOP - 1 do
      c.frames[i - 1] := c.frames[i];
    end;
    undefine c.frames[LOOP - 1];
    c.count := c.count - 1;
  end;

  alias s : snd[l][x] do
    undefine answered;
    if !isundefined(s.rec[0]) then
      answered := s.rec[0];
    end;
    for i := 1 to LOOP - 1 do
      if isundefined(s.rec[i]) then
        undefine s.rec[i - 1];
      else
        s.rec[i - 1] := s.rec[i];
      end;
    end;
    undefine s.rec[LOOP - 1];

    if !isundefined(s.marker_timer) then
      if s.marker_timer = REPEAT then
        s.marker_send := true;
        undefine s.marker_timer;
      else
        s.marker_timer := s.marker_timer + 1;
      end;
    end;
  end;

  alias r : rcv[l][x] do
    if !isundefined(r.nak_timer) then
      if r.nak_timer = REPEAT then
        request_nak(l, x);
      else
        r.nak_timer := r.nak_timer + 1;
      end;
    end;
  end;

  -- a dead link stays down
  if dead_link(l, x) then
    return;
  end;

  -- frames sent before the far end saw our DOWN
  if snd[l][x].hold > 0 then
    snd[l][x].hold := snd[l][x].hold - 1;
    return;
  end;

  if bad then
    if snd[l][x].state = RUN then
      judged_bad(l, x);
    end;
    return;
  end;

  if f.kind = CONTROL then
    alias s : snd[l][x] do
      if s.state = DOWN then
        if f.state = DOWN | f.state = SYNC then
          s.state := SYNC;
        end;
        return;
      elsif s.state = SYNC then
        if f.state = SYNC | f.state = RUN then
          s.state := RUN;
        end;
        if f.state != RUN then
          return;
        end;
        s.far_run := true;
      elsif f.state = DOWN then
        enter_down(l, x, COUNT_DOWN_LOSS & LINKS = 2);
        return;
      elsif f.state = RUN then
        s.far_run := true;
      elsif f.ctype != IDLE then
        error "SYNC frame of a type other than IDLE";
      else
        if !isundefined(answered) then
          if answered < SEQ then
            error "SYNC frame answers DATA";
          end;
        end;
        return;
      end;
    end;
    if BREAK = 9 & rcv[l][x].drop then
      return;
    end;
    receive_control(l, x, f, answered);
    return;
  end;

  -- DATA
  if snd[l][x].state = DOWN then
    return;
  end;
  if snd[l][x].state = SYNC then
    error "DATA before the link runs";
  end;
  snd[l][x].far_run := true;
  take_ack(l, x, answered);
  receive_data(l, x, f);
end;

-- choose and send the frame for one slot
procedure send(l : link_t; x : end_t);
var f : frame_t;
    blocked : boolean;
    r : rec_t;
begin
  undefine f;
  f.kind := CONTROL;
  f.ctype := IDLE;
  f.drop := false;
  r := REC_CONTROL;

  alias s : snd[l][x] do
    f.state := s.state;

    if s.state != RUN | !s.far_run & !EARLY_NAK then
      -- IDLE
    elsif s.nak & !NAK_IN_CONTROL then
      f.ctype := NAK;
      f.seq := rcv[l][x].deliver;
      s.nak := false;
      if rcv[l][x].drop then
        rcv[l][x].nak_timer := 0;
      end;
    elsif !s.far_run then
      -- IDLE
    elsif !isundefined(s.echo) then
      f.ctype := ECHO;
      f.seq := s.echo;
      undefine s.echo;
    elsif !isundefined(s.replay) then
      f.ctype := REPLAY;
      f.seq := s.replay;
      r := REC_REPLAY + s.replay;
      undefine s.replay;
      if s.permits = 0 & COUNT_REPLAYS then
        error "replay without a corruption or drop to start it";
      end;
      if s.permits > 0 then
        s.permits := s.permits - 1;
      end;
    elsif s.marker_send then
      f.ctype := MARKER;
      f.seq := s.marker;
      f.row := tx_row_on(l, x);
      s.marker_send := false;
      s.marker_timer := 0;
    else
      blocked := false;
      if !isundefined(s.marker) & !s.echoed & BREAK != 3 then
        blocked := dist(s.snd, s.ack) >= dist(s.marker, s.ack);
      end;

      -- write filler on an idle link without a row
      if LINKS = 2 & x = A & !tx_row_on(l, x) & s.snd = s.wr
         & (retire = STEADY | retire = DONE) & fills[l] < FILLS then
        s.buf[s.wr] := FILLER;
        s.wr := (s.wr + 1) % SEQ;
        fills[l] := fills[l] + 1;
      end;

      if NAK_IN_CONTROL & rcv[l][x].drop then
        blocked := true;
      end;

      if s.snd != s.wr & !blocked then
        f.kind := DATA;
        undefine f.ctype;
        undefine f.state;
        undefine f.drop;
        f.seq := s.snd;
        f.flit := s.buf[s.snd];
        r := s.snd;
        s.snd := (s.snd + 1) % SEQ;
      end;
    end;

    s.rec[LOOP - 1] := r;
  end;

  -- add the drop state to every CONTROL frame
  if NAK_IN_CONTROL & f.kind = CONTROL & f.state = RUN & rcv[l][x].drop then
    f.drop := true;
    f.deliver := rcv[l][x].deliver;
  end;

  alias c : chan[l][x] do
    c.frames[c.count] := f;
    c.count := c.count + 1;
  end;
end;

-- rules

ruleset l : link_t; x : end_t do

  -- take one frame and send its answer in the same slot
  rule "slot"
    chan[l][other(x)].count > 0
  ==>
  begin
    if failed & l = 0 then
      add_permit(l, x);
      add_permit(l, other(x));
    end;
    receive(l, x, failed & l = 0);
    send(l, x);
    grant(x);
  end;

  rule "slot with a corrupted frame"
    chan[l][other(x)].count > 0 & corruptions < CORRUPT_MAX & !(failed & l = 0)
  ==>
  begin
    corruptions := corruptions + 1;
    add_permit(l, x);
    add_permit(l, other(x));
    receive(l, x, true);
    send(l, x);
    grant(x);
  end;

end;

ruleset x : end_t do

  rule "fabric sends a flit"
    has_tx_row(x) & fab_credit[x] > 0 & next_id[x] < FLITS
  ==>
  begin
    alias s : snd[tx_link[x]][x] do
      if held(tx_link[x], x) = HELD then
        error "flit written into a full retry buffer";
      end;
      if granted[x] = 0 then
        error "flit sent on a credit that the edge did not grant";
      end;
      granted[x] := granted[x] - 1;
      fab_credit[x] := fab_credit[x] - 1;
      s.buf[s.wr] := next_id[x];
      s.wr := (s.wr + 1) % SEQ;
      next_id[x] := next_id[x] + 1;
    end;
    grant(x);
  end;

  rule "fabric returns a credit"
    rx_credit[x] < FAB_DEPTH & (LINKS = 1 | x = B)
  ==>
  begin
    rx_credit[x] := rx_credit[x] + 1;
  end;

  rule "core reset"
    LINKS = 1 & resets < RESET_MAX
    & (BREAK != 8 | snd[0][x].state = RUN & snd[0][other(x)].state = RUN)
  ==>
  begin
    resets := resets + 1;
    for l : link_t do
      enter_down(l, x, false);
      if BREAK = 8 then
        snd[l][x].state := RUN;
        snd[l][x].far_run := true;
        snd[l][x].hold := 0;
      end;
    end;
    granted[x] := 0;
    if BREAK != 4 then
      fab_credit[x] := 0;
    end;
    rx_credit[x] := FAB_DEPTH;
    grant(x);
  end;

  rule "link-up request"
    LINKS = 1 & linkups < LINKUP_MAX
  ==>
  begin
    linkups := linkups + 1;
    for l : link_t do
      enter_down(l, x, false);
    end;
    grant(x);
  end;

  rule "host declares link 0 dead"
    DEAD_LINK & retire = STEADY & !dead[x]
  ==>
  begin
    dead[x] := true;
    enter_down(0, x, true);
    alias r : rcv[0][x] do
      r.row := false;
      r.row_seq := 0;
      r.wait := false;
      undefine r.next_row;
      undefine r.next_seq;
    end;
    row_switch(0, x);
    grant(x);
  end;

end;

rule "link 0 fails"
  DEAD_LINK & retire = STEADY & !failed
==>
begin
  failed := true;
end;

rule "host writes the new skip link"
  LINKS = 2 & retire = STEADY & dead[A] = dead[B] & (!failed | dead[A])
==>
begin
  retire := WAIT_EMPTY;
end;

rule "retire moves the row"
  retire = WAIT_EMPTY & (held(1, A) = 0 | BREAK = 5)
  & (fab_credit[A] = 0 | BREAK != 10)
==>
begin
  -- discard what the dead link holds
  if dead[A] then
    alias s : snd[0][A] do
      if s.ack != s.wr then
        resume[B] := next_id[A];
      end;
      while s.ack != s.wr do
        undefine s.buf[s.ack];
        s.ack := (s.ack + 1) % SEQ;
      end;
      s.snd := s.wr;
    end;
  end;

  tx_link[A] := 1;
  retire := MOVING;

  alias s : snd[1][A] do
    s.marker := s.wr;
    s.marker_send := true;
    s.echoed := false;
  end;

  alias s : snd[0][A] do
    if dead[A] then
      s.echoed := true;
    else
      s.marker := s.wr;
      s.marker_send := true;
      s.echoed := false;
    end;
  end;
  grant(A);
end;

rule "retire step ends"
  retire = MOVING & snd[0][A].echoed & snd[1][A].echoed
  & (held(0, A) = 0 | dead[A])
==>
begin
  retire := DONE;
  for l : link_t do
    undefine snd[l][A].marker;
    undefine snd[l][A].marker_timer;
    snd[l][A].marker_send := false;
    snd[l][A].echoed := false;
  end;
end;

-- start state

startstate
begin
  undefine snd;
  undefine rcv;
  undefine chan;

  for l : link_t do
    for x : end_t do
      alias s : snd[l][x] do
        if START_RUN then
          s.state := RUN;
          s.far_run := true;
        else
          s.state := DOWN;
          s.far_run := false;
        end;
        s.hold := 0;
        s.wr := START_SEQ;
        s.snd := START_SEQ;
        s.ack := START_SEQ;
        s.nak := false;
        s.marker_send := false;
        s.echoed := false;
        s.permits := 0;
      end;
      alias r : rcv[l][x] do
        r.check := START_SEQ;
        r.deliver := START_SEQ;
        r.drop := false;
        r.miss := 0;
        r.lost := false;
        r.row := LINKS = 1 | (x = B & l = 0);
        r.row_seq := 0;
        r.wait := false;
      end;
    end;
    fills[l] := 0;

    -- the loop starts with all its frames on the way to A
    chan[l][A].count := LOOP;
    for i : slot_t do
      chan[l][A].frames[i].kind := CONTROL;
      chan[l][A].frames[i].ctype := IDLE;
      chan[l][A].frames[i].drop := false;
      chan[l][A].frames[i].state := snd[l][A].state;
    end;
    chan[l][B].count := 0;
  end;

  for x : end_t do
    tx_link[x] := 0;
    granted[x] := 0;
    fab_credit[x] := 0;
    rx_credit[x] := FAB_DEPTH;
    dead[x] := false;
    next_id[x] := 0;
    expect[x] := 0;
    undefine resume[x];
    grant(x);
  end;
  retire := STEADY;
  failed := false;
  corruptions := 0;
  resets := 0;
  linkups := 0;
end;

-- properties

invariant "sender pointers in order"
  forall l : link_t do forall x : end_t do
    dist(snd[l][x].snd, snd[l][x].ack) <= dist(snd[l][x].wr, snd[l][x].ack)
  end end;

invariant "held slots defined, free slots undefined"
  forall l : link_t do forall x : end_t do forall i : seq_t do
    (dist(i, snd[l][x].ack) < dist(snd[l][x].wr, snd[l][x].ack))
      = !isundefined(snd[l][x].buf[i])
  end end end;

invariant "edge and fabric agree on credits"
  forall x : end_t do
    granted[x] = fab_credit[x]
  end;

invariant "receiver never ahead of the sender"
  forall l : link_t do forall x : end_t do
    snd[l][x].state != RUN | snd[l][other(x)].state != RUN
    | dist(rcv[l][other(x)].deliver, snd[l][x].ack) <= dist(snd[l][x].wr, snd[l][x].ack)
  end end;

liveness "every flit can still be delivered"
  (forall x : end_t do
     !has_tx_row(x)
     | next_id[x] = FLITS & held(tx_link[x], x) = 0
       & (expect[other(x)] = next_id[x]
          | !isundefined(resume[other(x)]) & resume[other(x)] = next_id[x])
   end)
  & (LINKS = 1 | retire = DONE)
  & (forall l : link_t do forall x : end_t do
       snd[l][x].state = RUN | dead_link(l, x)
     end end);
