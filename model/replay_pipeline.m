-- Twinberry-L0P replay pipeline at x8

const
  WINDOW: 3;
  SEQ_SPACE: 9;
  FRAME_STALL: 64;
  LAST_START: 60;
  BOUND: 7;
  AGE_LIMIT: 15;

  -- A MARK pair that has not started waits for the first flit of a decided
  -- replay. Set to false for the earlier rule, which sends a due pair first.
  MARK_DEFER: true;

type
  seq_t: 0..SEQ_SPACE - 1;
  slot_t: 0..WINDOW - 1;
  beat_t: 0..3;
  written_t: 0..4;
  position_t: 0..FRAME_STALL;
  age_t: 0..AGE_LIMIT;

  -- what a register of the beat path holds
  tag_t: record
    valid: boolean;
    seq: seq_t;
    beat: beat_t;
    replayed: boolean;
    df: boolean;
  end;

  slot_kind_t: enum { SLOT_IDLE, SLOT_FLIT, SLOT_STALL, SLOT_MARK0, SLOT_MARK1 };
  stage_kind_t: enum { STAGE_IDLE, STAGE_DF, STAGE_FLIT, STAGE_STALL, STAGE_MARK0, STAGE_MARK1 };
  pipe_kind_t: enum { PIPE_IDLE, PIPE_DF, PIPE_DATA, PIPE_STALL, PIPE_MARK0, PIPE_MARK1 };
  reply_t: enum { REPLY_NONE, REPLY_ACK, REPLY_NAK };
  switch_t: enum { SWITCH_NONE, SWITCH_MARK0, SWITCH_MARK1 };

var
  gen5: boolean;

  -- ACK capture, rx_lclk
  pin_valid: boolean;
  pin_nak: boolean;
  pin_seq: seq_t;
  frozen: boolean;
  merged_valid: boolean;
  merged_nak: boolean;

  -- replay buffer
  next_seq: seq_t;
  acked_seq: seq_t;
  replay_seq: seq_t;
  replay_active: boolean;
  current_seq: seq_t;
  timer_fire: boolean;
  replay_waiting: boolean;
  content: array [slot_t] of seq_t;
  written: array [slot_t] of written_t;
  escape_flag: array [slot_t] of boolean;

  -- fresh beats and the beat path
  ready: boolean;
  beat_in: beat_t;
  fresh_df: boolean;
  ingress: tag_t;
  hold: tag_t;
  read_data: tag_t;
  beat_register: tag_t;
  take_ingress: boolean;
  take_hold: boolean;
  take_macro: boolean;
  take_capture: boolean;

  -- scheduler slot
  slot_kind: slot_kind_t;
  slot_beat: beat_t;
  slot_fresh: boolean;
  slot_first: boolean;
  slot_check: boolean;
  slot_escape: boolean;
  slot_paused: boolean;
  slot_remain: beat_t;
  slot_position: position_t;

  -- width switch
  switch_state: switch_t;

  -- lane stage and PIPE register
  stage_kind: stage_kind_t;
  stage_withdrawn: boolean;
  pipe_df: boolean;

  -- flit on the lanes, as the partner sees it
  lanes_busy: boolean;
  lanes_seq: seq_t;
  lanes_next: beat_t;
  lanes_fresh: boolean;
  mark_open: boolean;

  -- partner
  expected: seq_t;
  ack_due: boolean;
  nak_due: boolean;
  nak_sent: boolean;
  stream_next: seq_t;

  -- NAK to first replayed word
  measuring: boolean;
  age: age_t;
  replay_issued: boolean;
  replay_df: boolean;
  replay_launched: boolean;
  stall_seen: boolean;

function distance(origin: seq_t; target: seq_t): 0..SEQ_SPACE - 1;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function slot(seq: seq_t): slot_t;
begin
  return seq % WINDOW;
end;

function held(): 0..SEQ_SPACE - 1;
begin
  return (next_seq + 2 * SEQ_SPACE - acked_seq - 1) % SEQ_SPACE;
end;

function oldest(): seq_t;
begin
  return (acked_seq + 1) % SEQ_SPACE;
end;

function is_held(seq: seq_t): boolean;
begin
  return distance(oldest(), seq) < held();
end;

function ack_valid(): boolean;
begin
  return !frozen & (pin_valid | merged_valid);
end;

function ack_nak(): boolean;
begin
  return !frozen & (pin_nak | merged_nak);
end;

-- replayed flit in the slot register
function replayed_in_slot(): boolean;
begin
  return (slot_kind = SLOT_FLIT | slot_paused) & !slot_fresh;
end;

function timer_can_fire(): boolean;
begin
  return held() != 0 & !replay_active & !frozen & !ack_valid() & !timer_fire;
end;

function flit_completes(): boolean;
begin
  return stage_kind = STAGE_FLIT & !stage_withdrawn & beat_register.valid & beat_register.beat = 3;
end;

function reply_allowed(reply: reply_t): boolean;
begin
  switch reply
  case REPLY_NONE:
    return true;
  case REPLY_ACK:
    return ack_due & !nak_due;
  case REPLY_NAK:
    return nak_due;
  end;
  return false;
end;

procedure clear_tag(var tag: tag_t);
begin
  undefine tag;
  tag.valid := false;
end;

procedure make_tag(var tag: tag_t; seq: seq_t; beat: beat_t; replayed: boolean; df: boolean);
begin
  tag.valid := true;
  tag.seq := seq;
  tag.beat := beat;
  tag.replayed := replayed;
  tag.df := df;
end;

-- Start of a flit on the lanes, by its DF set or its beat 0
procedure flit_launched(seq: seq_t; fresh: boolean; by_df: boolean);
begin
  assert seq = stream_next
         | (distance(stream_next, oldest()) <= WINDOW & distance(stream_next, seq) <= distance(stream_next, oldest()))
    "flit out of sequence on the lanes";
  stream_next := (seq + 1) % SEQ_SPACE;
  lanes_busy := true;
  lanes_seq := seq;
  lanes_fresh := fresh;
  if measuring & !replay_launched then
    assert !fresh "fresh flit ahead of the replay";
    replay_launched := true;
    replay_df := by_df;
  end;
end;

procedure check_bound();
var
  limit: 0..AGE_LIMIT;
begin
  assert age <= BOUND "NAK to first replayed word over the limit";
  if gen5 then
    limit := 6 + (stall_seen ? 1 : 0);
    assert age <= limit "NAK to first replayed word over the Gen5 bound";
  else
    limit := 6 + (replay_df ? 1 : 0);
    assert age <= limit "NAK to first replayed word over the Gen6 bound";
  end;
  measuring := false;
  undefine age;
  undefine replay_issued;
  undefine replay_df;
  undefine replay_launched;
  undefine stall_seen;
end;

-- Partner takes a whole flit
procedure partner_receives(seq: seq_t; corrupt: boolean);
begin
  if !corrupt & seq = expected then
    expected := (expected + 1) % SEQ_SPACE;
    nak_sent := false;
    ack_due := true;
  elsif corrupt | distance(expected, seq) < WINDOW then
    if !nak_sent then
      nak_due := true;
      nak_sent := true;
    end;
  end;
end;

-- Clear what no later edge reads, to merge states that differ only there.
procedure tidy();
var
  in_use: boolean;
begin
  for s: slot_t do
    in_use := false;
    for i: 0..WINDOW - 1 do
      if i < held() & slot((oldest() + i) % SEQ_SPACE) = s then
        in_use := true;
      end;
    end;
    if replayed_in_slot() & slot(current_seq) = s then
      in_use := true;
    end;
    if !in_use then
      undefine content[s];
      undefine written[s];
      undefine escape_flag[s];
    end;
  end;
  if !replayed_in_slot() then
    undefine current_seq;
  end;
  if !replay_active then
    undefine replay_seq;
  end;
  if !pin_valid & !merged_valid then
    undefine pin_seq;
  end;
  if !(slot_fresh & (slot_kind = SLOT_FLIT | slot_paused)) then
    undefine fresh_df;
  end;
  if !lanes_busy then
    undefine lanes_seq;
    undefine lanes_next;
    undefine lanes_fresh;
  end;
  if !gen5 then
    slot_position := 0;
  end;

  -- A hold or ingress value is read at the next edge or never, because each
  -- read follows the capture one edge before.
  if !take_hold then
    clear_tag(hold);
  end;
  if !take_ingress & !take_capture & !slot_check then
    clear_tag(ingress);
  end;
  if !(stage_kind = STAGE_DF | stage_kind = STAGE_FLIT
       | (slot_kind = SLOT_FLIT & !take_ingress & !take_hold & !take_macro)) then
    clear_tag(beat_register);
  end;
end;

procedure rotate_seq(var seq: seq_t; shift: seq_t);
begin
  if !isundefined(seq) then
    seq := (seq + SEQ_SPACE - shift) % SEQ_SPACE;
  end;
end;

procedure rotate_tag(var tag: tag_t; shift: seq_t);
begin
  if tag.valid then
    rotate_seq(tag.seq, shift);
  end;
end;

-- Renumber every flit so that the oldest held one is 0. The design treats all
-- numbers and all slots alike, so this only merges equal states.
procedure rotate();
var
  shift: seq_t;
  old_content: array [slot_t] of seq_t;
  old_written: array [slot_t] of written_t;
  old_escape: array [slot_t] of boolean;
begin
  shift := oldest();
  old_content := content;
  old_written := written;
  old_escape := escape_flag;
  for s: slot_t do
    undefine content[s];
    undefine written[s];
    undefine escape_flag[s];
    if !isundefined(old_content[(s + shift) % WINDOW]) then
      content[s] := old_content[(s + shift) % WINDOW];
      written[s] := old_written[(s + shift) % WINDOW];
      rotate_seq(content[s], shift);
    end;
    if !isundefined(old_escape[(s + shift) % WINDOW]) then
      escape_flag[s] := old_escape[(s + shift) % WINDOW];
    end;
  end;
  rotate_seq(pin_seq, shift);
  rotate_seq(next_seq, shift);
  rotate_seq(acked_seq, shift);
  rotate_seq(replay_seq, shift);
  rotate_seq(current_seq, shift);
  rotate_tag(ingress, shift);
  rotate_tag(hold, shift);
  rotate_tag(read_data, shift);
  rotate_tag(beat_register, shift);
  rotate_seq(lanes_seq, shift);
  rotate_seq(expected, shift);
  rotate_seq(stream_next, shift);
end;

procedure reset_state();
begin
  pin_valid := false;
  pin_nak := false;
  undefine pin_seq;
  frozen := false;
  merged_valid := false;
  merged_nak := false;
  next_seq := 0;
  acked_seq := SEQ_SPACE - 1;
  undefine replay_seq;
  replay_active := false;
  undefine current_seq;
  timer_fire := false;
  replay_waiting := false;
  undefine content;
  undefine written;
  undefine escape_flag;
  ready := false;
  beat_in := 0;
  undefine fresh_df;
  clear_tag(ingress);
  clear_tag(hold);
  clear_tag(read_data);
  clear_tag(beat_register);
  take_ingress := false;
  take_hold := false;
  take_macro := false;
  take_capture := false;
  slot_kind := SLOT_IDLE;
  slot_beat := 0;
  slot_fresh := false;
  slot_first := false;
  slot_check := false;
  slot_escape := false;
  slot_paused := false;
  slot_remain := 0;
  slot_position := 0;
  switch_state := SWITCH_NONE;
  stage_kind := STAGE_IDLE;
  stage_withdrawn := false;
  pipe_df := false;
  lanes_busy := false;
  undefine lanes_seq;
  undefine lanes_next;
  undefine lanes_fresh;
  mark_open := false;
  expected := 0;
  ack_due := false;
  nak_due := false;
  nak_sent := false;
  stream_next := 0;
  measuring := false;
  undefine age;
  undefine replay_issued;
  undefine replay_df;
  undefine replay_launched;
  undefine stall_seen;
end;

startstate "Gen6"
begin
  reset_state();
  gen5 := false;
end;

-- A rate change restarts the frame with a new block at position 0.
startstate "Gen5"
begin
  reset_state();
  gen5 := true;
  slot_remain := 1;
  stage_kind := STAGE_STALL;
end;

ruleset valid: boolean; df: boolean; reply: reply_t; freeze: boolean; timer_due: boolean; corrupt: boolean;
        width_req: boolean do
rule "lane clock edge"
  (!valid | ready)
  & (beat_in = 0 | valid)
  & (!df | (valid & beat_in = 0 & !gen5))
  & reply_allowed(reply)
  & (!timer_due | timer_can_fire())
  & (!corrupt | flit_completes())
  & (!width_req | switch_state = SWITCH_NONE)
==>
var
  -- captured reply
  reply_valid: boolean;
  reply_nak: boolean;
  offset: 0..SEQ_SPACE - 1;
  replay_offset: 0..SEQ_SPACE - 1;
  in_window: boolean;
  ack_taken: boolean;
  beyond: boolean;
  skip: boolean;
  nak_now: boolean;
  replay_begin: boolean;
  held_now: 0..SEQ_SPACE - 1;

  -- scheduler
  accept: boolean;
  fresh_start: boolean;
  escape_now: boolean;
  df_now: boolean;
  stall_new: boolean;
  pause: boolean;
  block_done: boolean;
  replay_start: boolean;
  mark_now: boolean;
  pick_mark: boolean;
  withdraw: boolean;
  continuing: boolean;
  load_ingress: boolean;
  load_hold: boolean;
  read_enable: boolean;
  hold_capture: boolean;
  read_seq: seq_t;
  read_beat: beat_t;
  read_tag: tag_t;

  kind_next: slot_kind_t;
  beat_next: beat_t;
  fresh_next: boolean;
  first_next: boolean;
  check_next: boolean;
  escape_next: boolean;
  paused_next: boolean;
  remain_next: beat_t;
  position_next: position_t;
  position_after: position_t;
  block_end_next: boolean;
  beats_left: boolean;
  allowed: boolean;
  ready_next: boolean;

  -- beat path
  beat_next_tag: tag_t;
  fresh_seq: seq_t;
  fresh_tag: tag_t;

  -- lanes
  pipe_new: pipe_kind_t;
  pipe_tag: tag_t;
  pipe_position: position_t;
  block_start: boolean;
  restart: seq_t;
begin
  -- count the edges since the NAK was captured
  if measuring then
    assert age < AGE_LIMIT "replay never started";
    age := age + 1;
  end;

  -- view the captured reply from tx_lclk
  reply_valid := ack_valid();
  reply_nak := ack_nak();
  held_now := held();
  nak_now := reply_valid & reply_nak;
  ack_taken := false;
  beyond := false;
  skip := false;
  if reply_valid then
    offset := distance(acked_seq, pin_seq);
    in_window := offset <= held_now;
    ack_taken := in_window;
    beyond := offset != held_now;
    if replay_active then
      replay_offset := distance(acked_seq, replay_seq);
      skip := offset >= replay_offset;
    end;
  end;
  replay_begin := (ack_taken & reply_nak & beyond) | (timer_fire & !reply_valid & held_now != 0);

  -- form the slot signals
  accept := ready & valid;
  fresh_start := accept & beat_in = 0;
  escape_now := slot_check & !gen5 & ingress.valid & ingress.df;
  df_now := slot_escape | escape_now;
  stall_new := gen5 & slot_position = FRAME_STALL - 1;
  pause := slot_kind = SLOT_FLIT & slot_remain != 0 & stall_new;
  block_done := !slot_escape & !pause & slot_remain = 0;

  -- Copy 1 always follows copy 0. Copy 0 waits while a replay is decided
  -- and has not started its first flit, as a negotiation OS does.
  mark_now := switch_state = SWITCH_MARK1
            | (switch_state = SWITCH_MARK0 & (!MARK_DEFER | (!replay_waiting & !nak_now & !timer_fire)));
  replay_start := block_done & replay_active & !ready & !nak_now & !stall_new & !mark_now;
  withdraw := slot_first & replay_begin;

  assert beat_in = 0 | (ready & valid) "fl_tx_ready low inside a flit";
  assert !(fresh_start & replay_begin) "flit accepted on a replay decision edge";

  -- choose the next slot
  kind_next := slot_kind;
  beat_next := slot_beat;
  fresh_next := slot_fresh;
  first_next := false;
  check_next := false;
  escape_next := false;
  paused_next := false;
  pick_mark := false;
  if slot_remain != 0 then
    remain_next := slot_remain - 1;
  else
    undefine remain_next;
  end;
  if gen5 then
    position_next := slot_position = FRAME_STALL ? 0 : slot_position + 1;
  else
    position_next := 0;
  end;

  if slot_escape then
    remain_next := slot_remain;
  elsif pause then
    kind_next := SLOT_STALL;
    paused_next := true;
    remain_next := slot_remain;
  elsif !block_done then
    kind_next := slot_paused ? SLOT_FLIT : slot_kind;
    beat_next := slot_beat + 1;
  else
    kind_next := SLOT_IDLE;
    beat_next := 0;
    fresh_next := false;
    remain_next := gen5 ? 1 : 0;
    if fresh_start then
      kind_next := SLOT_FLIT;
      fresh_next := true;
      first_next := true;
      check_next := true;
      remain_next := 3;
    elsif stall_new then
      kind_next := SLOT_STALL;
      remain_next := 0;
    elsif mark_now then
      kind_next := switch_state = SWITCH_MARK0 ? SLOT_MARK0 : SLOT_MARK1;
      pick_mark := true;
    elsif replay_start then
      assert is_held(replay_seq) "replay of a flit already acknowledged";
      assert !isundefined(escape_flag[slot(replay_seq)]) "replay of a flit whose escape flags are not written";
      kind_next := SLOT_FLIT;
      first_next := true;
      escape_next := escape_flag[slot(replay_seq)] & !gen5;
      remain_next := 3;
    end;
  end;

  if escape_now then
    beat_next := slot_beat;
    remain_next := slot_remain;
  end;

  -- A withdrawn first block leaves as IDLE.
  if withdraw then
    kind_next := SLOT_IDLE;
    beat_next := 0;
    fresh_next := false;
    check_next := false;
    escape_next := false;
    remain_next := 0;
  end;

  -- form fl_tx_ready for the next edge
  position_after := !gen5 ? 0 : (position_next = FRAME_STALL ? 0 : position_next + 1);
  allowed := held_now != WINDOW & !replay_active & !timer_due & !timer_fire & !frozen
           & reply != REPLY_NAK & !nak_now & switch_state = SWITCH_NONE & !width_req;
  if block_done then
    block_end_next := stall_new | (!replay_start & !gen5);
  else
    block_end_next := !slot_escape & !pause & slot_remain = 1;
  end;
  beats_left := beat_in != 0 & !(beat_in = 3 & accept);
  ready_next := fresh_start | beats_left
              | (block_end_next & allowed & (!gen5 | position_after <= LAST_START));

  -- form the beat register loads and the macro read
  continuing := !slot_escape & !pause & !block_done & slot_fresh;
  load_ingress := fresh_start | (continuing & !fresh_df & !escape_now);
  load_hold := continuing & fresh_df;
  hold_capture := accept & beat_in != 0;
  read_enable := replay_start
               | (!slot_escape & !pause & !block_done & (slot_kind = SLOT_FLIT | slot_paused) & !slot_fresh);

  -- read the macros, one cycle ahead of the beat register
  clear_tag(read_tag);
  if read_enable then
    assert !ready "replay read while the port is set for writes";
    if block_done then
      read_seq := replay_seq;
      read_beat := 0;
    else
      read_seq := current_seq;
      read_beat := slot_beat + 1;
    end;
    assert !isundefined(content[slot(read_seq)]) & content[slot(read_seq)] = read_seq
      "replay read of a slot that holds another flit";
    assert written[slot(read_seq)] > read_beat "replay beat read before it is written";
    make_tag(read_tag, read_seq, read_beat, true, read_beat = 0 & escape_flag[slot(read_seq)]);
  end;

  -- write the accepted beat at its accepting edge
  clear_tag(fresh_tag);
  if accept then
    if fresh_start then
      fresh_seq := next_seq;
      assert held_now < WINDOW "flit accepted with the window full";
      assert !(replayed_in_slot() & slot_remain != 0 & slot(current_seq) = slot(fresh_seq))
        "fresh flit written into a slot with replay reads to come";
      content[slot(fresh_seq)] := fresh_seq;
      written[slot(fresh_seq)] := 1;
      undefine escape_flag[slot(fresh_seq)];
    else
      fresh_seq := (next_seq + SEQ_SPACE - 1) % SEQ_SPACE;
      assert content[slot(fresh_seq)] = fresh_seq & written[slot(fresh_seq)] = beat_in
        "beats written out of order";
      written[slot(fresh_seq)] := beat_in + 1;
    end;
    make_tag(fresh_tag, fresh_seq, beat_in, false, fresh_start & df);
  end;

  -- keep the escape flags of the flit being written
  if slot_check then
    escape_flag[slot((next_seq + SEQ_SPACE - 1) % SEQ_SPACE)] := ingress.df;
  end;

  -- load the PIPE register from the lane stage
  clear_tag(pipe_tag);
  if stage_withdrawn then
    pipe_new := PIPE_IDLE;
  else
    switch stage_kind
    case STAGE_STALL:
      pipe_new := PIPE_STALL;
    case STAGE_DF:
      pipe_new := PIPE_DF;
      pipe_tag := beat_register;
    case STAGE_FLIT:
      pipe_new := PIPE_DATA;
      pipe_tag := beat_register;
    case STAGE_MARK0:
      pipe_new := PIPE_MARK0;
    case STAGE_MARK1:
      pipe_new := PIPE_MARK1;
    else
      pipe_new := PIPE_IDLE;
    end;
  end;

  -- check the stream on the lanes
  pipe_position := (slot_position + FRAME_STALL) % (FRAME_STALL + 1);
  if gen5 then
    assert (pipe_new = PIPE_STALL) = (pipe_position = FRAME_STALL) "PIPE data valid wrong for the frame";
  end;
  assert !pipe_df | pipe_new = PIPE_DATA "DF set not followed by a flit";

  -- check that MARK copy 1 is the block right after copy 0
  block_start := (pipe_new = PIPE_DATA & pipe_tag.valid & pipe_tag.beat = 0 & !pipe_df)
               | ((pipe_new = PIPE_IDLE | pipe_new = PIPE_DF | pipe_new = PIPE_MARK0 | pipe_new = PIPE_MARK1)
                  & (!gen5 | pipe_position % 2 = 0));
  if block_start then
    assert !mark_open | pipe_new = PIPE_MARK1 "MARK copy 0 not followed by copy 1";
    assert mark_open | pipe_new != PIPE_MARK1 "MARK copy 1 without copy 0";
    mark_open := pipe_new = PIPE_MARK0;
  end;

  switch pipe_new
  case PIPE_DF:
    assert !lanes_busy "DF set inside a flit";
    assert pipe_tag.valid & pipe_tag.beat = 0 & pipe_tag.df "DF set without its flit behind it";
    flit_launched(pipe_tag.seq, !pipe_tag.replayed, true);
    lanes_next := 0;

  case PIPE_DATA:
    assert pipe_tag.valid "PIPE data from an empty beat register";
    if pipe_tag.beat = 0 then
      if lanes_busy then
        assert pipe_df & lanes_seq = pipe_tag.seq & lanes_next = 0 "flit starts inside another flit";
      else
        assert gen5 | !pipe_tag.df "flit that needs a DF set sent without one";
        assert !gen5 | pipe_position % 2 = 0 "Gen5 flit off a block boundary";
        flit_launched(pipe_tag.seq, !pipe_tag.replayed, false);
      end;
      lanes_next := 1;
      if measuring & replay_launched then
        check_bound();
      end;
    else
      assert lanes_busy & lanes_seq = pipe_tag.seq & lanes_next = pipe_tag.beat "flit beats out of order on the lanes";
      if pipe_tag.beat = 3 then
        partner_receives(pipe_tag.seq, corrupt);
        lanes_busy := false;
      else
        lanes_next := lanes_next + 1;
      end;
    end;

  case PIPE_STALL:
    assert !(lanes_busy & lanes_fresh) "fresh flit runs into the Gen5 stall";
    if measuring then
      stall_seen := true;
    end;

  case PIPE_IDLE:
    assert !lanes_busy "flit broken on the lanes";

  case PIPE_MARK0, PIPE_MARK1:
    assert !lanes_busy "MARK inside a flit";
  end;

  -- move the beat path
  clear_tag(beat_next_tag);
  if take_macro then
    assert read_data.valid "beat register loaded from a macro that was not read";
    beat_next_tag := read_data;
  elsif take_hold then
    assert hold.valid "beat register loaded from an empty hold register";
    beat_next_tag := hold;
  elsif take_ingress then
    assert ingress.valid "beat register loaded from an empty ingress register";
    beat_next_tag := ingress;
  else
    beat_next_tag := beat_register;
  end;
  if take_capture then
    hold := ingress;
  end;
  beat_register := beat_next_tag;
  read_data := read_tag;
  if ready then
    ingress := fresh_tag;
  end;
  take_ingress := load_ingress;
  take_hold := load_hold;
  take_macro := read_enable;
  take_capture := hold_capture;

  -- load the lane stage
  stage_withdrawn := withdraw;
  if slot_kind = SLOT_STALL then
    stage_kind := STAGE_STALL;
  elsif slot_kind = SLOT_FLIT & df_now then
    stage_kind := STAGE_DF;
  elsif slot_kind = SLOT_FLIT then
    stage_kind := STAGE_FLIT;
  elsif slot_kind = SLOT_MARK0 then
    stage_kind := STAGE_MARK0;
  elsif slot_kind = SLOT_MARK1 then
    stage_kind := STAGE_MARK1;
  else
    stage_kind := STAGE_IDLE;
  end;
  pipe_df := pipe_new = PIPE_DF;

  -- count fresh beats
  if fresh_start then
    fresh_df := false;
    current_seq := next_seq;
  elsif slot_check then
    fresh_df := df_now;
  end;
  if replay_start then
    current_seq := replay_seq;
  end;
  if accept then
    beat_in := (beat_in + 1) % 4;
  end;

  -- note a decided replay until its first flit starts
  if replay_begin then
    replay_waiting := true;
  elsif replay_start | !replay_active then
    replay_waiting := false;
  end;

  -- step the width switch
  if width_req then
    switch_state := SWITCH_MARK0;
  elsif pick_mark & switch_state = SWITCH_MARK0 then
    switch_state := SWITCH_MARK1;
  elsif pick_mark then
    switch_state := SWITCH_NONE;
  end;

  -- decide the reply or the timer
  if ack_taken then
    for i: 1..WINDOW do
      if i <= offset then
        assert distance(oldest(), expected) >= 1 "slot freed before the partner had its flit";
        acked_seq := (acked_seq + 1) % SEQ_SPACE;
      end;
    end;
  end;
  if ack_taken & (reply_nak | (replay_active & skip)) then
    replay_seq := (pin_seq + 1) % SEQ_SPACE;
    replay_active := beyond;
  elsif timer_fire & !reply_valid then
    replay_seq := oldest();
    replay_active := held_now != 0;
  elsif replay_start then
    replay_seq := (replay_seq + 1) % SEQ_SPACE;
    replay_active := replay_seq != next_seq;
  end;
  if fresh_start then
    next_seq := (next_seq + 1) % SEQ_SPACE;
  end;

  -- restart the stream and the NAK timing at a replay decision
  if replay_begin then
    restart := replay_seq;
    assert distance(restart, expected) <= WINDOW "replay starts after a flit the partner still needs";
    stream_next := restart;
    if reply_valid then
      measuring := true;
      age := 1;
      replay_issued := false;
      replay_df := false;
      replay_launched := false;
      stall_seen := pipe_new = PIPE_STALL;
    else
      measuring := false;
      undefine age;
      undefine replay_issued;
      undefine replay_df;
      undefine replay_launched;
      undefine stall_seen;
    end;
  elsif measuring then
    if replay_start then
      replay_issued := true;
    end;

    -- An ACK that leaves nothing to replay ends the wait.
    if !replay_issued & !replay_active then
      measuring := false;
      undefine age;
      undefine replay_issued;
      undefine replay_df;
      undefine replay_launched;
      undefine stall_seen;
    end;
  end;

  -- capture the pins and merge while frozen
  if frozen then
    if pin_valid then
      merged_valid := true;
      merged_nak := merged_nak | pin_nak;
    end;
  else
    merged_valid := false;
    merged_nak := false;
  end;
  frozen := freeze;
  pin_valid := reply != REPLY_NONE;
  pin_nak := reply = REPLY_NAK;
  if reply != REPLY_NONE then
    pin_seq := (expected + SEQ_SPACE - 1) % SEQ_SPACE;
    ack_due := false;
    if reply = REPLY_NAK then
      nak_due := false;
    end;
  end;

  timer_fire := timer_due;
  ready := ready_next;

  -- load the slot
  slot_kind := kind_next;
  slot_beat := beat_next;
  slot_fresh := fresh_next;
  slot_first := first_next;
  slot_check := check_next;
  slot_escape := escape_next;
  slot_paused := paused_next;
  slot_remain := remain_next;
  slot_position := position_next;

  tidy();
  rotate();
end;
end;

invariant "held window within the replay buffer"
  held() <= WINDOW;

invariant "partner position within the held window"
  distance(oldest(), expected) <= held();

liveness "every flit reaches the partner and is acknowledged"
  held() = 0 & expected = next_seq & !replay_active & !measuring;
