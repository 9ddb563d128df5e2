const
  BEATS: 8;
  SLOTS: 4;
  SEQ_SPACE: 8;
  FLITS: 10;
  BUFFER_BEATS: 10;

  STORAGE: BUFFER_BEATS - 1;
  TOTAL_BEATS: FLITS * BEATS;

type
  beat_t: 0..BEATS - 1;
  phase_t: 0..BEATS;
  seq_t: 0..SEQ_SPACE - 1;
  slot_t: 0..SLOTS - 1;
  flit_t: 0..FLITS - 1;
  entry_t: 0..STORAGE - 1;
  frame_t: enum { NOP_FRAME, DATA_FRAME, REPLAY_FRAME };
  event_t: enum { NO_HEADER, ACK_HEADER, REQUEST_HEADER };

  beat_id_t: record
    flit: flit_t;
    beat: beat_t;
  end;

var
  -- frame counter and frame in progress
  phase: phase_t;
  kind: frame_t;
  frame_seq: seq_t;

  -- sequence state
  next_seq: seq_t;
  stored: seq_t;
  oldest: seq_t;
  partial: boolean;
  written: 0..BEATS;
  replaying: boolean;
  pointer: seq_t;

  -- port register, flit buffer and registered ready
  port_valid: boolean;
  port_beat: beat_id_t;
  buffer: array [entry_t] of beat_id_t;
  count: 0..STORAGE;
  ready: boolean;
  given: 0..TOTAL_BEATS;

  -- replay memory, one port
  memory: array [slot_t] of array [beat_t] of beat_id_t;

  -- bookkeeping for the checks
  owner: array [seq_t] of flit_t;
  done: array [flit_t] of array [beat_t] of boolean;
  completed: 0..FLITS;
  replay_expect: seq_t;
  replay_end: seq_t;
  resumed: boolean;
  sustained: boolean;
  streaming: boolean;

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_SPACE - start) % SEQ_SPACE;
end;

function adapter_beat(n: 0..TOTAL_BEATS - 1): beat_id_t;
var
  b: beat_id_t;
begin
  b.flit := n / BEATS;
  b.beat := n % BEATS;
  return b;
end;

function available(): 0..BUFFER_BEATS;
begin
  if port_valid then
    return count + 1;
  else
    return count;
  end;
end;

-- the beat is held in the port register or the buffer
function buffered(f: flit_t; b: beat_t): boolean;
begin
  if port_valid & port_beat.flit = f & port_beat.beat = b then
    return true;
  end;
  for i: entry_t do
    if i < count & buffer[i].flit = f & buffer[i].beat = b then
      return true;
    end;
  end;
  return false;
end;

procedure pop();
begin
  assert count > 0 "pop from an empty buffer";
  for i := 0 to STORAGE - 2 do
    buffer[i] := buffer[i + 1];
  end;
  undefine buffer[STORAGE - 1];
  count := count - 1;
end;

-- frame choice at frame start
procedure start_frame();
begin
  phase := 0;
  if replaying then
    assert distance(replay_expect, pointer) = 0 "replay out of order";
    kind := REPLAY_FRAME;
    frame_seq := pointer;
    pointer := (pointer + 1) % SEQ_SPACE;
    if pointer = stored then
      replaying := false;
      undefine pointer;
    end;
    return;
  end;

  if !isundefined(replay_expect) then
    assert replay_expect = replay_end "replay ended early";
    undefine replay_expect;
    undefine replay_end;
  end;

  if partial & available() >= BEATS - written then
    kind := DATA_FRAME;
    frame_seq := stored;
    resumed := true;
  elsif !partial & available() >= BEATS & distance(oldest, next_seq) < SLOTS then
    assert count > 0 & buffer[0].flit = completed & buffer[0].beat = 0 "buffer head is not the next flit";
    kind := DATA_FRAME;
    frame_seq := next_seq;
    owner[next_seq] := completed;
    next_seq := (next_seq + 1) % SEQ_SPACE;
    partial := true;
    written := 0;
    resumed := false;
    streaming := true;
  else
    assert !(sustained & streaming & completed < FLITS & distance(oldest, next_seq) < SLOTS) "idle frame in a sustained stream";
    kind := NOP_FRAME;
    undefine frame_seq;
  end;
end;

startstate
begin
  phase := 0;
  kind := NOP_FRAME;
  undefine frame_seq;
  next_seq := 0;
  stored := 0;
  oldest := 0;
  partial := false;
  written := 0;
  replaying := false;
  undefine pointer;
  port_valid := false;
  undefine port_beat;
  undefine buffer;
  count := 0;
  ready := false;
  given := 0;
  undefine memory;
  undefine owner;
  for f: flit_t do
    for b: beat_t do
      done[f][b] := false;
    end;
  end;
  completed := 0;
  undefine replay_expect;
  undefine replay_end;
  resumed := false;
  sustained := true;
  streaming := false;
end;

-- one firing is one core cycle, with the adapter and header inputs of that cycle
ruleset valid: boolean; event: event_t; ack: seq_t do
  rule "core cycle"
    (valid -> given < TOTAL_BEATS) &
    (event = NO_HEADER -> ack = 0) &
    (event != NO_HEADER -> distance(oldest, ack) <= distance(oldest, stored))
  ==>
  var
    operations: 0..2;
    b: beat_id_t;
    slot: slot_t;
    committed: 0..BUFFER_BEATS + 2;
  begin
    operations := 0;

    -- header register
    if event != NO_HEADER then
      oldest := ack;
    end;
    if event = REQUEST_HEADER then
      sustained := false;
      replay_expect := ack;
      replay_end := stored;
      replaying := ack != stored;
      if replaying then
        pointer := ack;
      else
        undefine pointer;
      end;
    end;

    -- frame start, or abandonment of the frame in progress
    if event = REQUEST_HEADER | phase = 0 then
      start_frame();
    end;

    -- memory operation of this beat
    if phase < BEATS & kind != NOP_FRAME then
      slot := frame_seq % SLOTS;
      if kind = REPLAY_FRAME | phase < written then
        b := memory[slot][phase];
        assert b.flit = owner[frame_seq] & b.beat = phase "stale beat read from memory";
        operations := operations + 1;
      else
        b := buffer[0];
        assert b.flit = owner[frame_seq] & b.beat = phase "buffer beat does not belong to the frame";
        assert !done[b.flit][b.beat] "beat written twice";
        pop();
        memory[slot][phase] := b;
        done[b.flit][b.beat] := true;
        operations := operations + 1;
        written := phase + 1;
        if phase = BEATS - 1 then
          partial := false;
          written := 0;
          stored := (stored + 1) % SEQ_SPACE;
          completed := completed + 1;
        end;
      end;
    end;
    assert operations <= 1 "two memory operations in one cycle";

    -- the parity beat closes a replayed flit
    if phase = BEATS & kind = REPLAY_FRAME then
      replay_expect := (replay_expect + 1) % SEQ_SPACE;
    end;

    -- registered ready counts every beat that can still arrive
    committed := count + 1;
    if port_valid then
      committed := committed + 1;
    end;
    if ready then
      committed := committed + 1;
    end;

    -- flit buffer and port register
    if port_valid then
      assert count < STORAGE "flit buffer overflow";
      buffer[count] := port_beat;
      count := count + 1;
    end;
    if ready & !valid & given < TOTAL_BEATS then
      sustained := false;
    end;
    if valid & ready then
      port_valid := true;
      port_beat := adapter_beat(given);
      given := given + 1;
    else
      port_valid := false;
      undefine port_beat;
    end;
    ready := committed <= STORAGE;

    if phase = BEATS then
      phase := 0;
    else
      phase := phase + 1;
    end;
  end;
end;

-- ownership: an accepted beat is in the buffer or written, never both
invariant "accepted beat held once"
  forall f: flit_t do
    forall b: beat_t do
      (f * BEATS + b < given) -> (done[f][b] != buffered(f, b))
    endforall
  endforall;

invariant "window within limit"
  distance(oldest, next_seq) <= SLOTS;

liveness "every beat written and the replay finished"
  completed = FLITS & count = 0 & !port_valid & !replaying & !partial;

cover "flit abandoned after some beats"
  kind = REPLAY_FRAME & partial & written > 0;

cover "abandoned flit resumed from memory"
  kind = DATA_FRAME & resumed & phase > 0;

cover "beat accepted while a replay holds the port"
  kind = REPLAY_FRAME & port_valid;

cover "replay of a flit already acknowledged"
  kind = REPLAY_FRAME & distance(oldest, frame_seq) >= SLOTS;

cover "window full with a flit waiting"
  distance(oldest, next_seq) = SLOTS & !partial & available() >= BEATS;

cover "buffer full"
  count = STORAGE;

cover "ready low in a sustained stream"
  sustained & streaming & !ready & given < TOTAL_BEATS;

cover "sequence numbers wrapped"
  completed > SEQ_SPACE;
