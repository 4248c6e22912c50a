-- Twinberry-L0P replay messages

const
  WINDOW: 3;
  SEQ_SPACE: 6;
  LINK_DEPTH: 2;
  RETURN_DEPTH: 2;
  WIDTH_CHANGES: 2;

type
  seq_t: 0..SEQ_SPACE - 1;
  held_t: 0..WINDOW;
  slot_t: 0..WINDOW - 1;
  width_t: 0..1;

  block_kind_t: enum { FLIT, MARK0, MARK1, BAD_FLIT, BAD_OS };

  block_t: record
    kind: block_kind_t;
    seq: seq_t;
    data: seq_t;
    width: width_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    item: array [0..LINK_DEPTH - 1] of block_t;
  end;

  ack_t: record
    nak: boolean;
    seq: seq_t;
  end;

  return_t: record
    count: 0..RETURN_DEPTH;
    item: array [0..RETURN_DEPTH - 1] of ack_t;
  end;

  marking_t: enum { MARK_NONE, MARK_SEND0, MARK_SEND1 };
  rate_phase_t: enum { RUNNING, STOPPING, FROZEN, RELEASED };
  switch_t: enum { SWITCH_NONE, SWITCH_AFTER_NEXT };

var
  -- this TX and its replay buffer
  tx_oldest: seq_t;
  tx_held: held_t;
  tx_slot: array [slot_t] of seq_t;
  tx_replaying: boolean;
  tx_replay_next: seq_t;
  tx_width: width_t;
  tx_marking: marking_t;
  marker_corrupted: boolean;
  width_changes_left: 0..WIDTH_CHANGES;

  -- lanes to the partner, and the partner's replies
  link: link_t;
  replies: return_t;

  -- partner RX and flit layer
  rx_width: width_t;
  rx_switch: switch_t;
  rx_expected: seq_t;
  rx_nak_scheduled: boolean;
  rx_nak_pending: boolean;
  rx_ack_pending: boolean;

  -- ACK capture and the rate change
  rate_phase: rate_phase_t;
  merged_valid: boolean;
  merged_nak: boolean;
  merged_seq: seq_t;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function next_seq(): seq_t;
begin
  return (tx_oldest + tx_held) % SEQ_SPACE;
end;

-- tx_stop holds back fresh flits only.
function tx_stopped(): boolean;
begin
  return rate_phase != RUNNING;
end;

procedure link_push(kind: block_kind_t; seq: seq_t; data: seq_t; width: width_t);
begin
  assert link.count < LINK_DEPTH "link overflow";
  link.item[link.count].kind := kind;
  link.item[link.count].width := width;
  if kind = FLIT then
    link.item[link.count].seq := seq;
    link.item[link.count].data := data;
  end;
  link.count := link.count + 1;
end;

procedure link_pop();
begin
  for i: 0..LINK_DEPTH - 2 do
    link.item[i] := link.item[i + 1];
  end;
  undefine link.item[LINK_DEPTH - 1];
  link.count := link.count - 1;
end;

procedure replies_push(nak: boolean; seq: seq_t);
begin
  assert replies.count < RETURN_DEPTH "reply overflow";
  replies.item[replies.count].nak := nak;
  replies.item[replies.count].seq := seq;
  replies.count := replies.count + 1;
end;

procedure replies_pop();
begin
  for i: 0..RETURN_DEPTH - 2 do
    replies.item[i] := replies.item[i + 1];
  end;
  undefine replies.item[RETURN_DEPTH - 1];
  replies.count := replies.count - 1;
end;

-- Free acknowledged flits, then replay on a NAK
procedure tx_take_ack(nak: boolean; seq: seq_t);
var
  freed: seq_t;
  replay_offset: seq_t;
begin
  freed := distance(tx_oldest, (seq + 1) % SEQ_SPACE);
  assert freed <= tx_held "ACK or NAK outside the held window";

  if tx_replaying then
    replay_offset := distance(tx_oldest, tx_replay_next);
  end;

  for i: 1..WINDOW do
    if i <= freed then
      assert distance(tx_oldest, rx_expected) >= 1 "slot freed before the partner had its flit";
      undefine tx_slot[tx_oldest % WINDOW];
      tx_oldest := (tx_oldest + 1) % SEQ_SPACE;
      tx_held := tx_held - 1;
    end;
  end;

  -- skip flits freed before their turn
  if tx_replaying then
    if replay_offset < freed then
      tx_replay_next := tx_oldest;
    end;
    if tx_replay_next = next_seq() then
      tx_replaying := false;
      undefine tx_replay_next;
    end;
  end;

  if nak then
    if tx_held > 0 then
      tx_replaying := true;
      tx_replay_next := tx_oldest;
    else
      tx_replaying := false;
      undefine tx_replay_next;
    end;
  end;
end;

-- Partner switches width on MARK blocks
procedure rx_after_block();
begin
  if rx_switch = SWITCH_AFTER_NEXT then
    rx_width := 1 - rx_width;
    rx_switch := SWITCH_NONE;
  end;
end;

procedure rx_flit_error();
begin
  if !rx_nak_scheduled then
    rx_nak_scheduled := true;
    rx_nak_pending := true;
  end;
end;

procedure rx_take_block(block: block_t);
var
  ahead: seq_t;
  switch_pending: boolean;
begin
  switch_pending := rx_switch = SWITCH_AFTER_NEXT;

  switch block.kind
  case MARK0:
    assert block.width != rx_width "MARK for the width already in use";
    if !switch_pending then
      rx_switch := SWITCH_AFTER_NEXT;
    end;

  case MARK1:
    assert block.width != rx_width | switch_pending "MARK for the width already in use";
    if !switch_pending then
      rx_width := block.width;
    end;

  case BAD_OS:

  case BAD_FLIT:
    rx_flit_error();

  case FLIT:
    if block.width != rx_width then
      rx_flit_error();
    else
      ahead := distance(rx_expected, block.seq);
      if ahead = 0 then
        assert block.data = block.seq "flit content differs from the flit sent";
        rx_expected := (rx_expected + 1) % SEQ_SPACE;
        rx_nak_scheduled := false;
        rx_ack_pending := true;
      elsif ahead >= SEQ_SPACE - WINDOW then
        -- Acknowledge a duplicate again, because the last ACK may have been lost.
        rx_ack_pending := true;
      elsif ahead < WINDOW then
        rx_flit_error();
      else
        error "flit sequence number outside the partner's window";
      end;
    end;
  end;

  if switch_pending then
    rx_after_block();
  end;
end;

startstate "reset"
begin
  tx_oldest := 0;
  tx_held := 0;
  undefine tx_slot;
  tx_replaying := false;
  undefine tx_replay_next;
  tx_width := 0;
  tx_marking := MARK_NONE;
  marker_corrupted := false;
  width_changes_left := WIDTH_CHANGES;
  link.count := 0;
  undefine link.item;
  replies.count := 0;
  undefine replies.item;
  rx_width := 0;
  rx_switch := SWITCH_NONE;
  rx_expected := 0;
  rx_nak_scheduled := false;
  rx_nak_pending := false;
  rx_ack_pending := false;
  rate_phase := RUNNING;
  merged_valid := false;
  merged_nak := false;
  undefine merged_seq;
end;

-- TX: markers first, then replay, then fresh flits
rule "tx sends a marker"
  tx_marking != MARK_NONE & link.count < LINK_DEPTH
==>
begin
  if tx_marking = MARK_SEND0 then
    link_push(MARK0, 0, 0, 1 - tx_width);
    tx_marking := MARK_SEND1;
  else
    link_push(MARK1, 0, 0, 1 - tx_width);
    tx_width := 1 - tx_width;
    tx_marking := MARK_NONE;
  end;
end;

-- A replay is sent at the width in force, not the width of the first send,
-- and goes on while tx_stop is set.
rule "tx replays a flit"
  tx_marking = MARK_NONE & tx_replaying & link.count < LINK_DEPTH
==>
begin
  assert !isundefined(tx_slot[tx_replay_next % WINDOW]) "replay of a free slot";
  link_push(FLIT, tx_replay_next, tx_slot[tx_replay_next % WINDOW], tx_width);
  tx_replay_next := (tx_replay_next + 1) % SEQ_SPACE;
  if tx_replay_next = next_seq() then
    tx_replaying := false;
    undefine tx_replay_next;
  end;
end;

rule "tx sends a fresh flit"
  tx_marking = MARK_NONE & !tx_replaying & !tx_stopped() & tx_held < WINDOW & link.count < LINK_DEPTH
==>
var
  seq: seq_t;
begin
  seq := next_seq();
  assert isundefined(tx_slot[seq % WINDOW]) "fresh flit written over a held slot";
  tx_slot[seq % WINDOW] := seq;
  tx_held := tx_held + 1;
  link_push(FLIT, seq, seq, tx_width);
end;

-- The next width step waits until the partner has switched to the last one.
-- The number of steps is bounded, so that the liveness check cannot recover
-- a flit only by switching back to the width it was first sent at.
rule "tx starts a width change"
  tx_marking = MARK_NONE & rate_phase = RUNNING & rx_width = tx_width & rx_switch = SWITCH_NONE & width_changes_left > 0
==>
begin
  width_changes_left := width_changes_left - 1;
  tx_marking := MARK_SEND0;
  marker_corrupted := false;
end;

-- The timer stops while a replay runs and while the ACK transfer is frozen.
rule "replay timer expires"
  tx_held > 0 & !tx_replaying & rate_phase != FROZEN
==>
begin
  tx_replaying := true;
  tx_replay_next := tx_oldest;
end;

-- lanes
rule "lanes corrupt a flit"
  link.count > 0 & link.item[0].kind = FLIT
==>
begin
  link.item[0].kind := BAD_FLIT;
  undefine link.item[0].seq;
  undefine link.item[0].data;
end;

rule "lanes corrupt one marker of a pair"
  link.count > 0 & (link.item[0].kind = MARK0 | link.item[0].kind = MARK1) & !marker_corrupted
==>
begin
  link.item[0].kind := BAD_OS;
  marker_corrupted := true;
end;

rule "partner egress drops a flit"
  link.count > 0 & link.item[0].kind = FLIT
==>
begin
  link_pop();
end;

rule "partner receives a block"
  link.count > 0
==>
var
  block: block_t;
begin
  block := link.item[0];
  link_pop();
  rx_take_block(block);
end;

-- partner replies, cumulative
rule "partner sends NAK"
  rx_nak_pending & replies.count < RETURN_DEPTH
==>
begin
  replies_push(true, (rx_expected + SEQ_SPACE - 1) % SEQ_SPACE);
  rx_nak_pending := false;
  rx_ack_pending := false;
end;

rule "partner sends ACK"
  rx_ack_pending & !rx_nak_pending & replies.count < RETURN_DEPTH
==>
begin
  replies_push(false, (rx_expected + SEQ_SPACE - 1) % SEQ_SPACE);
  rx_ack_pending := false;
end;

rule "reply lost"
  replies.count > 0
==>
begin
  replies_pop();
end;

-- ACK capture, merging while frozen
rule "ACK capture takes a reply"
  replies.count > 0
==>
var
  reply: ack_t;
begin
  reply := replies.item[0];
  replies_pop();
  if rate_phase = FROZEN then
    merged_valid := true;
    merged_nak := merged_nak | reply.nak;
    merged_seq := reply.seq;
  else
    tx_take_ack(reply.nak, reply.seq);
  end;
end;

-- rate change by the sequencer
rule "sequencer sets tx_stop"
  rate_phase = RUNNING & tx_marking = MARK_NONE
==>
begin
  rate_phase := STOPPING;
end;

rule "sequencer sees tx_idle and freezes ACKs"
  rate_phase = STOPPING & link.count = 0 & !tx_replaying
==>
begin
  rate_phase := FROZEN;
end;

rule "sequencer ends the freeze"
  rate_phase = FROZEN
==>
begin
  if merged_valid then
    tx_take_ack(merged_nak, merged_seq);
  end;
  merged_valid := false;
  merged_nak := false;
  undefine merged_seq;
  rate_phase := RELEASED;
end;

rule "sequencer clears tx_stop"
  rate_phase = RELEASED
==>
begin
  rate_phase := RUNNING;
end;

-- ownership and window
invariant "partner position within the held window"
  distance(tx_oldest, rx_expected) <= tx_held;

invariant "every held slot holds its own flit"
  forall i: 0..WINDOW - 1 do
    (i < tx_held) -> tx_slot[(tx_oldest + i) % SEQ_SPACE % WINDOW] = (tx_oldest + i) % SEQ_SPACE
  end;

invariant "free slots are undefined"
  forall i: slot_t do
    (forall j: 0..WINDOW - 1 do
       j >= tx_held | (tx_oldest + j) % SEQ_SPACE % WINDOW != i
     end) -> isundefined(tx_slot[i])
  end;

liveness "every flit is delivered and acknowledged"
  tx_held = 0 & link.count = 0 & replies.count = 0 & rate_phase = RUNNING & tx_marking = MARK_NONE;
