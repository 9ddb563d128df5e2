const
  WINDOW: 2;
  SEQ_SPACE: 4;
  FORWARD_FLITS: 3;
  BACK_FLITS: 0;
  CAPACITY: 2;
  MAX_RESETS: 2;
  MAX_SESSIONS: 4;

type
  end_t: 0..1;
  seq_t: 0..SEQ_SPACE - 1;
  slot_t: 0..WINDOW - 1;
  id_t: 0..FORWARD_FLITS - 1;
  count_t: 0..CAPACITY;
  session_t: 0..MAX_SESSIONS;
  kind_t: enum { NOP, DATA, INIT, INIT_SEEN };
  state_t: enum { QUEUED, ACCEPTED, DELIVERED, LOST };

  -- sess, mark and first are bookkeeping for the checks, not header bits
  flit_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    nak: boolean;
    req: boolean;
    id: id_t;
    sess: session_t;
    mark: boolean;
    first: boolean;
  end;

  channel_t: record
    count: count_t;
    entry: array [0..CAPACITY - 1] of flit_t;
  end;

  stored_t: record
    id: id_t;
    seq: seq_t;
  end;

  end_state_t: record
    active: boolean;
    seen: boolean;
    confirmed: boolean;

    oldest: seq_t;
    next: seq_t;
    slot: array [slot_t] of stored_t;
    replaying: boolean;
    pointer: seq_t;
    last_req: boolean;

    expected: seq_t;
    waiting: boolean;
    req: boolean;
    request_sent: boolean;

    holding: boolean;
    held: id_t;

    first_pending: boolean;
    was_reset: boolean;
    session: session_t;
    partner: session_t;
  end;

var
  node: array [end_t] of end_state_t;
  channel: array [end_t] of channel_t;
  flit_state: array [end_t] of array [id_t] of state_t;
  delivered_below: array [end_t] of 0..FORWARD_FLITS;
  marking: array [end_t] of boolean;
  faults: boolean;
  resets: 0..MAX_RESETS;

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_SPACE - start) % SEQ_SPACE;
end;

function in_window(e: end_t; seq: seq_t): boolean;
begin
  return distance(node[e].oldest, seq) < distance(node[e].oldest, node[e].next);
end;

function peer(e: end_t): end_t;
begin
  return 1 - e;
end;

-- end 0 offers FORWARD_FLITS flits and end 1 offers BACK_FLITS
function offered(e: end_t; i: id_t): boolean;
begin
  if e = 0 then
    return i < FORWARD_FLITS;
  else
    return i < BACK_FLITS;
  end;
end;

-- link state
procedure clear_link(e: end_t);
begin
  node[e].oldest := 0;
  node[e].next := 0;
  for s: slot_t do
    undefine node[e].slot[s];
  end;
  node[e].replaying := false;
  undefine node[e].pointer;
  node[e].last_req := false;
  node[e].expected := 0;
  node[e].waiting := false;
  node[e].req := false;
  node[e].request_sent := false;
  node[e].confirmed := false;
end;

-- flits not yet acknowledged are lost, although copies in flight can still
-- reach the peer before it restarts
procedure drop_unacknowledged(e: end_t);
begin
  if node[e].holding then
    flit_state[e][node[e].held] := LOST;
    node[e].holding := false;
    undefine node[e].held;
  end;
  for i: id_t do
    if flit_state[e][i] = ACCEPTED then
      flit_state[e][i] := LOST;
    end;
  end;
end;

procedure new_session(e: end_t);
begin
  assert node[e].session < MAX_SESSIONS "session count exceeded";
  node[e].session := node[e].session + 1;
end;

procedure restart(e: end_t);
begin
  drop_unacknowledged(e);
  clear_link(e);
  node[e].active := false;
  node[e].seen := true;
  undefine node[e].partner;
  new_session(e);
end;

procedure go_active(e: end_t; sess: session_t);
begin
  clear_link(e);
  node[e].active := true;
  node[e].seen := false;
  node[e].partner := sess;
end;

procedure push(e: end_t; f: flit_t);
begin
  assert channel[e].count < CAPACITY "channel overflow";
  channel[e].entry[channel[e].count] := f;
  channel[e].count := channel[e].count + 1;
end;

-- remove the head of the channel from e
procedure pop(e: end_t);
begin
  if channel[e].entry[0].first then
    marking[e] := false;
  end;
  for i := 0 to CAPACITY - 2 do
    channel[e].entry[i] := channel[e].entry[i + 1];
  end;
  undefine channel[e].entry[CAPACITY - 1];
  channel[e].count := channel[e].count - 1;
end;

procedure new_request(e: end_t);
begin
  node[e].waiting := true;
  node[e].req := !node[e].req;
  node[e].request_sent := false;
end;

-- the timeout is at least one round trip, so the timer cannot expire before
-- the request has been sent and has reached the peer or been lost
function timer_can_expire(e: end_t): boolean;
begin
  return node[e].active & node[e].waiting & node[e].request_sent &
    forall i: 0..CAPACITY - 1 do
      i >= channel[e].count | channel[e].entry[i].kind = INIT | channel[e].entry[i].kind = INIT_SEEN |
      !channel[e].entry[i].nak | channel[e].entry[i].req != node[e].req
    endforall;
end;

-- acknowledgement and replay request at the transmitter
procedure take_header(e: end_t; f: flit_t);
var
  released: seq_t;
begin
  if distance(node[e].oldest, f.ack) <= distance(node[e].oldest, node[e].next) then
    while node[e].oldest != f.ack do
      released := node[e].oldest;
      assert node[e].slot[released % WINDOW].seq = released "released slot holds another flit";
      assert flit_state[e][node[e].slot[released % WINDOW].id] = DELIVERED "acknowledged flit was never delivered";
      node[e].oldest := (released + 1) % SEQ_SPACE;
    end;
  end;

  if f.nak & f.req != node[e].last_req then
    -- the specification gives no action for a request outside the window
    assert f.ack = node[e].oldest "replay request outside the window";
    if f.ack != node[e].next then
      node[e].replaying := true;
      node[e].pointer := f.ack;
    else
      node[e].replaying := false;
      undefine node[e].pointer;
    end;
  end;
  node[e].last_req := f.req;
end;

-- delivery rules at the receiver
procedure take_flit(e: end_t; f: flit_t);
var
  behind: seq_t;
begin
  behind := distance(f.seq, node[e].expected);
  if f.kind = DATA & behind = 0 then
    assert f.sess = node[e].partner "flit of another session delivered";
    assert f.id >= delivered_below[peer(e)] "flit delivered twice or out of order";
    assert flit_state[peer(e)][f.id] = ACCEPTED | flit_state[peer(e)][f.id] = LOST "flit delivered twice";
    for i: id_t do
      if i < f.id then
        assert flit_state[peer(e)][i] = DELIVERED | flit_state[peer(e)][i] = LOST "flit skipped";
      end;
    end;
    flit_state[peer(e)][f.id] := DELIVERED;
    delivered_below[peer(e)] := f.id + 1;
    node[e].expected := (node[e].expected + 1) % SEQ_SPACE;
    node[e].waiting := false;
  elsif f.kind = DATA & behind >= 1 & behind <= WINDOW then
    -- duplicate
  elsif f.kind = NOP & behind = 0 then
    -- idle
  else
    if !node[e].waiting then
      new_request(e);
    end;
  end;
end;

startstate
begin
  assert BACK_FLITS <= FORWARD_FLITS "BACK_FLITS exceeds FORWARD_FLITS";
  for e: end_t do
    node[e].active := false;
    node[e].seen := false;
    clear_link(e);
    node[e].holding := false;
    undefine node[e].held;
    node[e].first_pending := false;
    node[e].was_reset := false;
    node[e].session := 0;
    undefine node[e].partner;
    channel[e].count := 0;
    for i := 0 to CAPACITY - 1 do
      undefine channel[e].entry[i];
    end;
    for i: id_t do
      flit_state[e][i] := QUEUED;
    end;
    delivered_below[e] := 0;
    marking[e] := false;
  end;
  faults := true;
  resets := 0;
end;

-- adapter
ruleset e: end_t do
  rule "adapter hands over a flit"
    node[e].active & node[e].confirmed & !node[e].holding &
    exists i: id_t do offered(e, i) & flit_state[e][i] = QUEUED endexists
  ==>
  begin
    for i: id_t do
      if !node[e].holding & offered(e, i) & flit_state[e][i] = QUEUED then
        flit_state[e][i] := ACCEPTED;
        node[e].holding := true;
        node[e].held := i;
      end;
    end;
  end;
end;

-- frame start, type by priority
ruleset e: end_t do
  rule "send frame"
    channel[e].count < CAPACITY
  ==>
  var
    f: flit_t;
    s: slot_t;
  begin
    undefine f;
    f.sess := node[e].session;
    f.mark := marking[peer(e)];
    f.first := false;
    if node[e].active then
      f.ack := node[e].expected;
      f.nak := node[e].waiting;
      f.req := node[e].req;
      if node[e].waiting then
        node[e].request_sent := true;
      end;
    end;

    if node[e].active & node[e].replaying then
      s := node[e].pointer % WINDOW;
      f.kind := DATA;
      f.seq := node[e].slot[s].seq;
      f.id := node[e].slot[s].id;
      node[e].pointer := (node[e].pointer + 1) % SEQ_SPACE;
      if node[e].pointer = node[e].next then
        node[e].replaying := false;
        undefine node[e].pointer;
      end;
    elsif node[e].active & node[e].confirmed & node[e].holding & distance(node[e].oldest, node[e].next) < WINDOW then
      s := node[e].next % WINDOW;
      f.kind := DATA;
      f.seq := node[e].next;
      f.id := node[e].held;
      node[e].slot[s].seq := node[e].next;
      node[e].slot[s].id := node[e].held;
      node[e].holding := false;
      undefine node[e].held;
      node[e].next := (node[e].next + 1) % SEQ_SPACE;
    elsif !node[e].active then
      if node[e].seen then
        f.kind := INIT_SEEN;
      else
        f.kind := INIT;
      end;
      f.first := node[e].first_pending;
      node[e].first_pending := false;
    else
      f.kind := NOP;
      f.seq := node[e].next;
    end;

    -- a copy of the NOP just queued adds nothing while both are in flight
    if !(f.kind = NOP & channel[e].count > 0 & channel[e].entry[channel[e].count - 1] = f) then
      push(e, f);
    end;
  end;
end;

-- arrival at the far end
ruleset e: end_t do
  rule "receive"
    channel[peer(e)].count > 0
  ==>
  var
    f: flit_t;
  begin
    f := channel[peer(e)].entry[0];
    pop(peer(e));
    if f.mark then
      -- flush after reset
    elsif !node[e].active then
      if f.kind = INIT then
        node[e].seen := true;
      elsif f.kind = INIT_SEEN then
        go_active(e, f.sess);
      elsif node[e].seen then
        go_active(e, f.sess);
      end;
    elsif f.kind = INIT then
      restart(e);
    elsif f.kind = INIT_SEEN then
      -- last init of the peer
    else
      take_header(e, f);
      take_flit(e, f);
      node[e].confirmed := true;
    end;
  end;

  rule "receive uncorrectable"
    faults & channel[peer(e)].count > 0
  ==>
  var
    f: flit_t;
  begin
    f := channel[peer(e)].entry[0];
    pop(peer(e));
    if !f.mark & node[e].active & !node[e].waiting then
      new_request(e);
    end;
  end;

  rule "flit lost"
    faults & channel[peer(e)].count > 0
  ==>
  begin
    pop(peer(e));
  end;

  rule "replay timer expires"
    timer_can_expire(e)
  ==>
  begin
    new_request(e);
  end;

  rule "core reset"
    faults & resets < MAX_RESETS & !node[e].was_reset
  ==>
  begin
    resets := resets + 1;
    node[e].was_reset := true;
    drop_unacknowledged(e);
    clear_link(e);
    node[e].active := false;
    node[e].seen := false;
    undefine node[e].partner;
    new_session(e);

    -- every flit that the peer sends before the first init arrives is flushed
    marking[e] := true;
    for i := 0 to CAPACITY - 1 do
      if i < channel[peer(e)].count then
        channel[peer(e)].entry[i].mark := true;
      end;
      if i < channel[e].count then
        channel[e].entry[i].first := false;
      end;
    end;
    node[e].first_pending := true;
  end;
end;

rule "channel stops failing"
  faults
==>
begin
  faults := false;
end;

-- ownership
invariant "accepted flit held by its transmitter"
  forall e: end_t do
    forall i: id_t do
      flit_state[e][i] = ACCEPTED ->
        ((node[e].holding & node[e].held = i) |
         exists s: slot_t do
           !isundefined(node[e].slot[s].seq) & in_window(e, node[e].slot[s].seq) & node[e].slot[s].id = i
         endexists)
    endforall
  endforall;

invariant "window holds only live flits"
  forall e: end_t do
    forall s: slot_t do
      (!isundefined(node[e].slot[s].seq) & in_window(e, node[e].slot[s].seq)) ->
        (flit_state[e][node[e].slot[s].id] = ACCEPTED | flit_state[e][node[e].slot[s].id] = DELIVERED)
    endforall
  endforall;

invariant "window within limit"
  forall e: end_t do
    distance(node[e].oldest, node[e].next) <= WINDOW
  endforall;

-- progress once the channel is clean
liveness "link up and every flit delivered or lost"
  forall e: end_t do
    node[e].active & node[e].confirmed &
    forall i: id_t do
      offered(e, i) -> (flit_state[e][i] = DELIVERED | flit_state[e][i] = LOST)
    endforall
  endforall;

cover "copy in flight still deliverable after its sender reset"
  exists i: 0..CAPACITY - 1 do
    i < channel[0].count & channel[0].entry[i].kind = DATA &
    flit_state[0][channel[0].entry[i].id] = LOST &
    node[1].active & node[1].partner = channel[0].entry[i].sess
  endexists;

cover "flit to be flushed at the head of the channel"
  channel[0].count > 0 & channel[0].entry[0].mark & channel[0].entry[0].kind != INIT;

cover "new request arriving during a replay"
  node[0].replaying & channel[1].count > 0 & channel[1].entry[0].kind != INIT & channel[1].entry[0].kind != INIT_SEEN &
  channel[1].entry[0].nak & channel[1].entry[0].req != node[0].last_req;

cover "replay of a flit already acknowledged"
  node[0].replaying & !in_window(0, node[0].pointer);

cover "replay timer can expire"
  timer_can_expire(1);

cover "window full, or every flit unacknowledged when there are fewer"
  distance(node[0].oldest, node[0].next) = WINDOW |
  (FORWARD_FLITS < WINDOW & distance(node[0].oldest, node[0].next) = FORWARD_FLITS);

cover "every flit delivered although both ends reset"
  node[0].was_reset & node[1].was_reset &
  forall i: id_t do offered(0, i) -> flit_state[0][i] = DELIVERED endforall;

