-- Twinberry-L0P replay pipeline at x8

const
  WINDOW: 3;
  SEQ_SPACE: 6;
  BEATS: 4;
  FRAME: 65;
  STALL_CYCLE: 64;
  GEN6_BOUND: 6;
  GEN5_BOUND: 7;
  AGE_LIMIT: 12;

type
  seq_t: 0..SEQ_SPACE - 1;
  held_t: 0..WINDOW;
  slot_t: 0..WINDOW - 1;
  beat_index_t: 0..BEATS - 1;
  beat_count_t: 0..BEATS;
  frame_t: 0..FRAME - 1;
  age_t: 0..AGE_LIMIT;

  beat_t: record
    valid: boolean;
    seq: seq_t;
    beat: beat_index_t;
    replayed: boolean;
    copy: boolean;
    current: boolean;
    needs_df: boolean;
    df_sent: boolean;
  end;

  pipe_kind_t: enum { PIPE_IDLE, PIPE_DF, PIPE_DATA, PIPE_STALL };

  reply_t: enum { REPLY_NONE, REPLY_ACK, REPLY_NAK };

var
  gen5: boolean;
  frame: frame_t;

  -- flit layer handshake
  ready: boolean;
  accepted: beat_count_t;
  fresh_seq: seq_t;

  -- held window and slot table
  oldest: seq_t;
  held: held_t;
  content: array [slot_t] of seq_t;
  written: array [slot_t] of beat_count_t;
  sent: array [slot_t] of boolean;
  needs_df: array [slot_t] of boolean;

  -- registers
  ingress: beat_t;
  hold: beat_t;
  beat_register: beat_t;
  read_data: beat_t;
  pipe_kind: pipe_kind_t;

  -- flit on the lanes
  lanes_busy: boolean;
  lanes_seq: seq_t;
  lanes_next: beat_index_t;
  lanes_fresh: boolean;
  lanes_copy: boolean;

  -- ACK capture on rx_lclk
  capture: reply_t;
  capture_seq: seq_t;

  -- replay controller
  replaying: boolean;
  restart: boolean;
  read_seq: seq_t;
  read_beat: beat_index_t;
  read_copy: boolean;

  -- NAK to first replayed beat
  measuring: boolean;
  age: age_t;
  df_sets: 0..2;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function slot(seq: seq_t): slot_t;
begin
  return seq % WINDOW;
end;

function is_held(seq: seq_t): boolean;
begin
  return distance(oldest, seq) < held;
end;

-- Flits from the oldest on that the partner has received whole and in order
function sent_run(): held_t;
var
  run: held_t;
  stop: boolean;
begin
  run := 0;
  stop := false;
  for i: 0..WINDOW - 1 do
    if !stop & i < held then
      if sent[slot((oldest + i) % SEQ_SPACE)] then
        run := run + 1;
      else
        stop := true;
      end;
    else
      stop := true;
    end;
  end;
  return run;
end;

function frame_after(cycles: 0..3): frame_t;
begin
  return (frame + cycles) % FRAME;
end;

-- Whether the PIPE register can take a data beat at the edge whose frame
-- position is given, after a PIPE cycle of the given kind
function pipe_can_take(entry: beat_t; position: frame_t; previous: pipe_kind_t): boolean;
begin
  if !entry.valid then
    return false;
  end;
  if gen5 then
    if position = STALL_CYCLE then
      return false;
    end;
    if position % 2 = 1 & (previous = PIPE_IDLE | entry.beat = 0) then
      return false;
    end;
    return true;
  end;
  return !(entry.beat = 0 & entry.needs_df & !entry.df_sent);
end;

procedure clear_beat(var entry: beat_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- Drop replayed beats of flits that have not reached the lanes. A flit is
-- on the lanes from its DF set on, because the RX takes the next block as a
-- flit.
procedure squash(var entry: beat_t);
begin
  if entry.valid & entry.replayed then
    if !(lanes_busy & !lanes_fresh & entry.seq = lanes_seq & entry.copy = lanes_copy & entry.beat >= lanes_next) then
      clear_beat(entry);
    end;
  end;
end;

-- Tag a new replayed copy apart from the one on the lanes
procedure start_copy();
begin
  if lanes_busy & !lanes_fresh then
    read_copy := !lanes_copy;
  else
    read_copy := false;
  end;
end;

-- Start the next replayed flit, skipping freed ones
procedure replay_next_flit();
begin
  if restart | !is_held(read_seq) then
    read_seq := oldest;
  end;
  restart := false;
  read_beat := 0;
  start_copy();
  if held = 0 then
    replaying := false;
    undefine read_seq;
    undefine read_beat;
    undefine read_copy;
  end;
end;

-- Decide the captured ACK or NAK on tx_lclk
procedure take_reply(nak: boolean; seq: seq_t);
var
  freed: seq_t;
begin
  freed := distance(oldest, (seq + 1) % SEQ_SPACE);
  assert freed <= held "ACK or NAK outside the held window";
  for i: 1..WINDOW do
    if i <= freed then
      oldest := (oldest + 1) % SEQ_SPACE;
      held := held - 1;
    end;
  end;

  if nak then
    squash(beat_register);
    squash(hold);
    squash(read_data);
    if beat_register.valid then
      beat_register.current := false;
    end;
    if hold.valid then
      hold.current := false;
    end;
    if read_data.valid then
      read_data.current := false;
    end;
    if held = 0 then
      measuring := false;
      undefine age;
      undefine df_sets;
    end;

    -- finish the flit on the lanes, then start again from the oldest
    if replaying & read_beat != 0 & lanes_busy & !lanes_fresh & read_seq = lanes_seq & read_copy = lanes_copy then
      restart := true;
    elsif held = 0 then
      replaying := false;
      restart := false;
      undefine read_seq;
      undefine read_beat;
      undefine read_copy;
    else
      replaying := true;
      restart := false;
      read_seq := oldest;
      read_beat := 0;
      start_copy();
    end;
  elsif held = 0 & measuring then
    measuring := false;
    undefine age;
    undefine df_sets;
  end;

  -- skip a flit freed before its first read
  if replaying & read_beat = 0 & !is_held(read_seq) then
    replay_next_flit();
  end;
end;

function reply_allowed(reply: reply_t; offset: held_t): boolean;
begin
  if reply = REPLY_NONE then
    return offset = 0;
  end;
  if capture != REPLY_NONE then
    return false;
  end;
  -- A NAK names the flit before one that the partner received whole.
  if reply = REPLY_NAK then
    return !measuring & offset < sent_run();
  end;
  return offset <= sent_run();
end;

procedure clear_all();
begin
  ready := false;
  accepted := 0;
  undefine fresh_seq;
  oldest := 0;
  held := 0;
  undefine content;
  undefine written;
  undefine sent;
  undefine needs_df;
  clear_beat(ingress);
  clear_beat(hold);
  clear_beat(beat_register);
  clear_beat(read_data);
  pipe_kind := PIPE_IDLE;
  lanes_busy := false;
  undefine lanes_seq;
  undefine lanes_next;
  undefine lanes_fresh;
  undefine lanes_copy;
  capture := REPLY_NONE;
  undefine capture_seq;
  replaying := false;
  restart := false;
  undefine read_seq;
  undefine read_beat;
  undefine read_copy;
  measuring := false;
  undefine age;
  undefine df_sets;
end;

startstate "Gen6"
begin
  clear_all();
  gen5 := false;
  undefine frame;
end;

ruleset start_frame: frame_t do
startstate "Gen5"
begin
  clear_all();
  gen5 := true;
  frame := start_frame;
end;
end;

ruleset start: boolean; df: boolean; reply: reply_t; offset: held_t do
rule "lane clock edge"
  (!start | (ready & accepted = 0))
  & (!df | (start & !gen5))
  & reply_allowed(reply, offset)
==>
var
  old_beat: beat_t;
  old_hold: beat_t;
  old_ingress: beat_t;
  old_read: beat_t;
  old_pipe: pipe_kind_t;
  position: frame_t;
  next_position: frame_t;
  beat_moves: boolean;
  write_now: boolean;
  issue: boolean;
  pins_nak: boolean;
  reply_seq: seq_t;
  pipe_new: pipe_kind_t;
begin
  old_beat := beat_register;
  old_hold := hold;
  old_ingress := ingress;
  old_read := read_data;
  old_pipe := pipe_kind;
  if gen5 then
    position := frame;
    next_position := frame_after(1);
  end;

  -- load the PIPE register
  beat_moves := false;
  if gen5 & position = STALL_CYCLE then
    pipe_new := PIPE_STALL;
    assert !(lanes_busy & lanes_fresh) "fresh flit runs into the Gen5 stall";
  elsif gen5 & position % 2 = 1 & old_pipe = PIPE_IDLE then
    pipe_new := PIPE_IDLE;
  elsif old_beat.valid & old_beat.beat = 0 & old_beat.needs_df & !old_beat.df_sent then
    pipe_new := PIPE_DF;
    beat_register.df_sent := true;
  elsif old_beat.valid & (old_beat.beat != 0 | !gen5 | position % 2 = 0) then
    pipe_new := PIPE_DATA;
    beat_moves := true;
  else
    pipe_new := PIPE_IDLE;
  end;

  -- check the flit on the lanes
  assert old_pipe != PIPE_DF | (pipe_new = PIPE_DATA & old_beat.beat = 0) "DF set not followed by a flit";
  if pipe_new = PIPE_DF then
    assert !lanes_busy "DF set inside a flit";
    lanes_busy := true;
    lanes_seq := old_beat.seq;
    lanes_next := 0;
    lanes_fresh := !old_beat.replayed;
    if old_beat.replayed then
      lanes_copy := old_beat.copy;
    end;
  elsif pipe_new = PIPE_DATA then
    if old_beat.beat = 0 then
      assert !lanes_busy | (lanes_next = 0 & lanes_seq = old_beat.seq) "flit starts inside another flit";
      assert !old_beat.needs_df | old_pipe = PIPE_DF "flit that needs a DF set sent without one";
      lanes_busy := true;
      lanes_seq := old_beat.seq;
      lanes_next := 1;
      lanes_fresh := !old_beat.replayed;
      if old_beat.replayed then
        lanes_copy := old_beat.copy;
      end;
      if old_beat.replayed & old_beat.current & measuring then
        if gen5 then
          assert age + 1 <= GEN5_BOUND "NAK to first replayed beat over the Gen5 bound";
        else
          assert age + 1 <= GEN6_BOUND + df_sets "NAK to first replayed beat over the Gen6 bound";
        end;
        measuring := false;
        undefine age;
        undefine df_sets;
      end;
    else
      assert lanes_busy & lanes_seq = old_beat.seq & lanes_next = old_beat.beat "flit beats out of order on the lanes";
      if old_beat.beat = BEATS - 1 then
        if is_held(old_beat.seq) & distance(oldest, old_beat.seq) = sent_run() then
          sent[slot(old_beat.seq)] := true;
        end;
        lanes_busy := false;
        undefine lanes_seq;
        undefine lanes_next;
        undefine lanes_fresh;
        undefine lanes_copy;
      else
        lanes_next := lanes_next + 1;
      end;
    end;
  elsif pipe_new != PIPE_STALL then
    assert !lanes_busy "flit broken on the lanes";
  end;
  pipe_kind := pipe_new;

  -- Each DF set in the window delays the replay by one lane cycle.
  if measuring & pipe_new = PIPE_DF then
    df_sets := df_sets + 1;
  end;

  -- move beats toward the PIPE register
  if beat_moves | !old_beat.valid then
    if old_hold.valid then
      assert !old_read.valid "replay read data with nowhere to go";
      beat_register := old_hold;
      hold := old_ingress;
    elsif old_ingress.valid then
      assert !old_read.valid "replay read data with nowhere to go";
      beat_register := old_ingress;
      clear_beat(hold);
    elsif old_read.valid then
      beat_register := old_read;
    else
      clear_beat(beat_register);
    end;
  else
    assert !old_read.valid "replay read data with nowhere to go";
    if old_ingress.valid then
      assert !old_hold.valid "hold register overflow";
      hold := old_ingress;
    end;
  end;
  clear_beat(read_data);

  write_now := start | accepted != 0;

  -- issue a replay read when the port is free and the beat register can take it
  issue := false;
  if replaying & !write_now & !hold.valid then
    if !beat_register.valid then
      issue := true;
    elsif gen5 then
      issue := pipe_can_take(beat_register, next_position, pipe_kind);
    else
      issue := pipe_can_take(beat_register, 0, pipe_kind);
    end;
  end;
  if issue then
    assert content[slot(read_seq)] = read_seq "replay read of a slot written with another flit";
    assert written[slot(read_seq)] > read_beat "replay beat read before it is written";
    read_data.valid := true;
    read_data.seq := read_seq;
    read_data.beat := read_beat;
    read_data.replayed := true;
    read_data.copy := read_copy;
    read_data.current := true;
    read_data.needs_df := needs_df[slot(read_seq)];
    read_data.df_sent := false;
    if read_beat = BEATS - 1 then
      read_seq := (read_seq + 1) % SEQ_SPACE;
      if restart | is_held(read_seq) then
        replay_next_flit();
      else
        replaying := false;
        undefine read_seq;
        undefine read_beat;
        undefine read_copy;
      end;
    else
      read_beat := read_beat + 1;
    end;
  end;

  -- accept a beat and write it at the accepting edge
  if write_now then
    if start then
      assert held < WINDOW "flit accepted with the window full";
      fresh_seq := (oldest + held) % SEQ_SPACE;
      assert !(replaying & slot(read_seq) = slot(fresh_seq)) "fresh flit written into a slot being replayed";
      held := held + 1;
      content[slot(fresh_seq)] := fresh_seq;
      written[slot(fresh_seq)] := 0;
      sent[slot(fresh_seq)] := false;
      needs_df[slot(fresh_seq)] := df;
    end;
    assert written[slot(fresh_seq)] = accepted "beats written out of order";
    written[slot(fresh_seq)] := accepted + 1;
    ingress.valid := true;
    ingress.seq := fresh_seq;
    ingress.beat := accepted;
    ingress.replayed := false;
    undefine ingress.copy;
    ingress.current := false;
    ingress.needs_df := needs_df[slot(fresh_seq)];
    ingress.df_sent := false;
    if accepted = BEATS - 1 then
      accepted := 0;
      undefine fresh_seq;
    else
      accepted := accepted + 1;
    end;
  else
    clear_beat(ingress);
  end;

  -- decide the ACK or NAK captured at the last edge
  if capture != REPLY_NONE then
    take_reply(capture = REPLY_NAK, capture_seq);
  end;

  -- capture the pins
  pins_nak := reply = REPLY_NAK;
  capture := reply;
  if reply != REPLY_NONE then
    reply_seq := (oldest + SEQ_SPACE - 1 + offset) % SEQ_SPACE;
    capture_seq := reply_seq;
  else
    undefine capture_seq;
  end;
  if pins_nak then
    measuring := true;
    age := 0;
    df_sets := 0;

    -- The partner takes no flit after the one named until the replay.
    for i: 0..WINDOW - 1 do
      if i >= offset & i < held then
        sent[slot((oldest + i) % SEQ_SPACE)] := false;
      end;
    end;
  elsif measuring then
    assert age < AGE_LIMIT "replay never started";
    age := age + 1;
  end;

  -- fl_tx_ready changes only at flit boundaries
  if accepted != 0 then
    ready := true;
  else
    ready := !pins_nak & !replaying & held < WINDOW & !hold.valid;
    if gen5 then
      ready := ready & frame_after(3) % 2 = 0 & frame_after(3) <= STALL_CYCLE - BEATS;
    end;
  end;

  if gen5 then
    frame := next_position;
  end;
end;
end;

invariant "held slots hold whole or incoming flits"
  forall i: 0..WINDOW - 1 do
    i < held -> !isundefined(written[slot((oldest + i) % SEQ_SPACE)])
  end;

liveness "every replay ends"
  !replaying & !measuring;
