Twinberry-L0P protocol models
=============================

The replay rules of the block are model-checked with two Murphi models in ``model/``.
``replay_messages.m`` holds the messages between this TX, the lanes and the link
partner's flit layer. ``replay_pipeline.m`` follows the TX replay path at x8 one lane-clock
edge at a time, with the registers that ``l0p_ack_capture``, ``l0p_replay_buffer``,
``l0p_tx_scheduler`` and the beat path of ``l0p_tx_restriper`` hold. The rules themselves
are in *Twinberry-L0P specification*, sections 'Flit numbering and the replay window',
'TX pipeline', 'Width change' and 'Rate change'.

Running the models
------------------

You run both models with::

    make -C model model

Rumur translates each model to C, the C is compiled with ``-O2 -mcx16``, and the verifier
runs on 4 threads with a limit of 300 s (``TIME_LIMIT``). The target fails when a verifier
reports an error, breaks a liveness property, finds a deadlock or runs out of time, and
the verifier's output is then kept with its counterexample as ``<model>.out``. Products go
to ``build/model`` (set ``BUILD`` to move them). The target is not part of CI.

=========  ========================================  =========  ===========  ========  ========
model      size                                      states     rules fired  run time  result
=========  ========================================  =========  ===========  ========  ========
messages   window 3, sequence space 6                2,271,768  11,366,406   28 s      no error
pipeline   window 3, sequence space 9, x8, Gen6      1,037,176  5,335,010    195 s     no error
           and Gen5, MARK pair
=========  ========================================  =========  ===========  ========  ========

Both models were also run once with a window of 4, by editing their constants. The message
model (sequence space 8) then took 121 s for 7,329,232 states and the pipeline model
(sequence space 12) 65 s for 623,758 states, both without error. All times are from 4
threads on the project's build machine and include the liveness proof.

Message model
-------------

The model contains four parties and two channels.

- This TX numbers fresh flits, keeps each in slot ``seq mod 3`` until it is acknowledged,
  replays every held flit on a NAK or when the replay timer expires, and changes width by
  sending a MARK pair. A replay is sent at the width in force.
- The lanes carry up to two blocks in order. They may corrupt any flit and one MARK of
  each pair, and the partner's egress may drop a flit whole. A flit withdrawn at a replay
  decision never reaches the partner and is replayed in its turn, so the dropped flit
  covers it.
- The partner's RX and flit layer switch width on the MARK pair as the specification
  states, take flits in order, drop and acknowledge duplicates, and send one NAK for a gap
  or a corrupt flit until the expected flit arrives.
- The replies (cumulative ACK and NAK) travel back in order, up to two at a time, and any
  of them may be lost.
- The ACK capture passes each reply to the TX. During a rate change the sequencer sets
  ``tx_stop``, which holds back fresh flits but not replays, waits for ``tx_idle`` (no
  flit on the lanes and no replay running), freezes the transfer and releases it. While it
  is frozen the replies are merged into the latest number and a sticky NAK.

========================  ==================================================================
check                     rule in the model
========================  ==================================================================
ownership                 A slot is freed only after the partner has taken its flit, a
                          fresh flit is never written over a held slot, every held slot
                          holds its own flit, and free slots are undefined.
data                      The partner delivers a flit only in order and only with the
                          content written for it, so each flit reaches the flit layer once.
order                     The partner's next expected number always lies in the held window.
unexpected message        An ACK or NAK outside the held window, a flit outside the
                          partner's window and a MARK for the width in use are errors.
deadlock                  Every state has an enabled rule.
progress                  From every state the model can reach a state with nothing held,
                          nothing in flight and no rate change under way.
========================  ==================================================================

The model leaves out the partner's reset and ``link_rst_n``, the partner's own transmit
direction (its replies are plain messages), ordered sets other than MARK, bit errors other
than a corrupt flit or one corrupt MARK of a pair, and time. The replay timer may expire
whenever a flit is held, no replay runs and the transfer is not frozen. Width steps are
limited to two per run, so that progress cannot be reached only by stepping back to the
width a flit was first sent at.

Pipeline model
--------------

One rule is one tx_lclk edge at x8. Its inputs are ``fl_tx_valid`` (with the choice of
whether a new flit needs a DF set), an ACK or NAK at the ``fl_ack_`` pins, the freeze of
the ACK transfer, the replay timer reaching its count, and whether the partner finds the
flit that completes on the lanes corrupt. The state holds these registers:

===============  ==========================================================================
part             registers
===============  ==========================================================================
ACK capture      pin register, frozen flag, merged ACK and sticky NAK (rx_lclk)
replay buffer    next, acknowledged and replay numbers, replay flag, current slot, timer
                 fire, and for each slot its flit, beats written and escape flag
ingress          ``fl_tx_ready``, beat count, ingress and hold registers, DF flag of the flit
beat path        macro read data, beat register and its four load selects
scheduler        slot register: kind, beat, fresh, first, check, DF repeat, paused, lane
                 cycles left and Gen5 frame position
lanes            lane stage with its withdrawal flag, and the PIPE register
===============  ==========================================================================

The model keeps the stalls and bypasses of the RTL and no others:

- The macros have one port. Each accepted beat is written at its accepting edge from the
  pins, and a replay read is issued one edge before the beat register takes it, only while
  ``fl_tx_ready`` is low.
- A replay is decided at the edge after the one that captures an in-window NAK, fires the
  replay timer, or ends a freeze with a merged NAK. A flit whose first block (its DF set or
  beat 0) is still in the slot register at that edge is withdrawn. It goes out as IDLE, its
  remaining beats are accepted and written, and it is sent in the replay after the older
  held flits. A flit whose first block has left is sent whole, even if the NAK
  acknowledges it.
- ``fl_tx_ready`` changes only at flit boundaries. It is low after the edge that captures
  a NAK at the pins, while the timer is due or fires, while the transfer is frozen, while a
  replay runs, with the window full, and at Gen5 when the flit would reach the frame stall.
  No flit therefore starts on a decision edge.
- A replay starts at a block boundary once ``fl_tx_ready`` is low, which is after the
  writes of a withdrawn flit, and never in the slot before the Gen5 stall.
- At Gen6 a DF set precedes every fresh or replayed flit that needs one.
- At Gen5 the frame has 65 cycles with the stall at cycle 64, and blocks take two cycles. A
  replayed flit may cross the stall with its reads paused, and a fresh flit may not.

The partner accepts only the flit it expects. It NAKs the flit before the first one it
lost or found corrupt, once until that flit arrives, and ACKs the last flit it has. It may
hold a reply for any number of edges, so every NAK timing is covered. The timer fires at
any edge at which it counts, so every ``REPLAY_TIMEOUT`` is covered, and the ACK transfer
may freeze and release at any edge, which is more than the firmware does.

========================  ==================================================================
check                     rule in the model
========================  ==================================================================
NAK to replay             At most 7 edges from the edge that captures ``fl_ack_valid`` to
                          the edge that puts beat 0 of the first replayed flit on
                          ``pipe_tx_data`` (a DF set before it does not count). At Gen6
                          at most 6, or 7 when that flit needs a DF set. At Gen5 at most
                          6, or 7 when the frame stall falls in the window. For a NAK
                          merged during a freeze, the count starts at the edge that ends
                          the freeze.
reads                     A replay read finds its own flit with the beat already written,
                          is never issued while the port is set for writes, and never
                          starts a flit that is already acknowledged.
ownership                 A fresh flit is accepted only into a free slot and never into a
                          slot with replay reads still to come. A slot is freed only after
                          the partner has its flit.
order                     The flits launched after a replay decision continue the sequence
                          from the first flit that the decision replays, and only
                          acknowledged flits may be passed over. The replay never starts
                          after a flit the partner still needs, no fresh flit goes ahead of
                          it, and no flit is accepted on a decision edge.
lanes                     Flits leave whole with their beats in order, a DF set is followed
                          by its flit, a flit that needs one has one, Gen5 flits start on
                          block boundaries, the data valid follows the frame, and no fresh
                          flit meets the stall.
deadlock                  Every state has an enabled rule.
progress                  From every state the model can reach a state with nothing held,
                          the partner up to date and no replay under way.
========================  ==================================================================

The Gen6 bound is set by a fresh flit accepted at the capture edge E0. It is withdrawn,
but its writes hold the macro port until E3, so the first read is at E4 and the word
reaches the PIPE register at E6. A flit accepted one edge earlier is sent whole. Its last
beat is in the slot register at E2, or at E3 when it began with a DF set, so the replay
takes the slot one edge later and its first word reaches the PIPE register at E5 or E6. A
DF set before the first replayed flit adds one edge, and so does the Gen5 stall.

The model also carries the MARK pair of a width switch, with a width request possible at
every edge. Copy 0 waits while a decided replay has not started its first flit, and copy 1
follows copy 0 at once. With that rule the bound stays 7 at both rates (1,037,176 states,
195 s). With the earlier rule, under which a due pair went out ahead of the replay, the
model fails at once: the worst case is 9 at Gen6 (a withdrawn flit, the request at E3, the
markers at E4 and E5, a DF set before the replayed flit) and 11 at Gen5 with one width step
for each NAK, and back-to-back requests leave it unbounded. The model covers x8 only.

Two reductions keep the model small without changing what it can do. Every state is
renumbered so that the oldest held flit is 0, and the slots turn with it, because the
design treats all numbers and slots alike. Register contents that no later edge can read
are cleared. The sequence space of 9 is a multiple of the window, as 1024 is of 64, so
that each flit keeps its slot, and it is wide enough for the order check to tell
acknowledged, held and unsent flits apart.

The model leaves out x4, x2 and x1, width switches with their MARK and WAKE sets,
requested ordered sets (which the RTL holds back until the first replayed flit has
started), training, electrical idle, the rate change itself, ``link_rst_n`` and the RX
path. Each run keeps one rate, and Gen5 starts at frame position 0 as after a rate
change. ``tx_stop`` is left out, because in the pipeline it only keeps ``fl_tx_ready`` low
at a boundary, which a flit layer that holds ``fl_tx_valid`` low already covers. The lanes
corrupt only whole flits.

The cycle counts were compared once with a Verilator simulation of ``l0p_tx_path`` on the
cases below, and the RTL and the model agreed in each. That simulation is not kept in the
repository, and the bench cases at the end carry the same cases.

======================================================================  ==========
case (E0 captures the NAK, x8)                                          cycles
======================================================================  ==========
Gen6, fresh flit accepted at E0, first replayed flit needs a DF set     7
Gen6, fresh flit accepted at E0                                         6
Gen6, no flit in flight                                                 4
Gen6, DF flit accepted at E0 - 1, first replayed flit needs a DF set    7
Gen5, fresh flit accepted at E0 at frame position 60                    7
Gen5, fresh flit accepted at E0 at frame position 50                    6
======================================================================  ==========

Findings
--------

Each finding was found as a counterexample in a variant of a model that removes or changes
one rule. The step count is the length of the counterexample in rules, which for the
pipeline model are lane-clock edges. The search runs on 4 threads, so a repeated run can
give a counterexample a few steps longer or shorter. You can repeat a variant by copying
the model into the build directory, changing the one line and running the copy the same
way.

1. **The withdrawal is needed, and it holds the bound to 7.** Without it, a flit whose
   first block is in the slot register at the decision leaves ahead of the replay (10
   steps). Before the withdrawal, DF sets took the bound to 8. With it, each bound is
   reached. A limit of 6 at Gen6 fails when a fresh flit that needs a DF set is accepted
   at the capture edge and is itself the first flit replayed (19 steps), and 5 fails
   without a DF set (17 steps). At Gen5 a limit of 6 fails when the stall falls in the
   window (67 steps), and 5 fails without it (14 steps).
2. **A NAK must not squash replay reads already issued.** With the earlier squash rule a
   replayed flit already on the lanes loses its later beats, and the next flit starts
   inside it (11 steps).
3. **No flit may start on a decision edge.** If ``fl_tx_ready`` is not cleared on the edge
   that captures a NAK at the pins, while the timer is due, or while the transfer is
   frozen, a flit starts on the decision edge and leaves ahead of the replay (11, 8 and 13
   steps).
4. **A replay waits for the writes of a withdrawn flit.** Started while ``fl_tx_ready`` is
   high, its read finds the port set for writes (10 steps).
5. **Gen5 needs both stall rules.** A replay started in the slot before the stall loses
   its read and skips a flit (67 steps), and a fresh flit that is not refused takes the
   stall cycle (66 steps).
6. **An ACK during a replay must move the replay past the flits it frees.** Otherwise the
   replay starts a flit whose slot is already free (11 steps).
7. **A replayed flit needs its DF set as a fresh one does.** Without the escape flags kept
   for each slot, a replayed flit goes out without it (9 steps).
8. **``tx_stop`` must not hold back replays while ``tx_idle`` waits for them.** With both,
   the rate change deadlocks (4 steps). The RTL lets replays run while ``tx_stop`` is set,
   and ``tx_idle`` follows the end of the replay.
9. **A replay must use the width in force.** Replaying at the width a flit was first sent
   at never completes after a width change (progress fails, 69 steps).
10. **The partner must acknowledge duplicates.** If it drops them silently and the last
    ACK is lost, the replay timer repeats the replay for ever (progress fails, 56 steps).
11. **The replay timer is needed.** Without it a lost NAK or ACK leaves flits held for
    ever (progress fails, 36 steps).
12. **The sequence space must be at least twice the window.** With a space equal to the
    window, an ACK for a full window reads as an ACK for nothing and a slot is freed
    early (8 steps). The design's 1024 numbers against 64 held flits meet this.
13. **Width steps must not overlap.** If the next MARK pair is sent before the partner has
    switched to the last width, the partner sees a MARK for the width it already uses (10
    steps).

The merge rule for a frozen ACK transfer passes. A variant without the sticky NAK passes
in both models as well, because the replay timer recovers the lost NAK, so the merge rule
decides only how fast a retry starts after a rate change. Letting the timer run while the
transfer is frozen also passes.

Decisions taken in the models
-----------------------------

The specification leaves the following open. The models take them as listed, and the
specification should state them.

- ``tx_stop`` holds back fresh flits only. A replay runs while it is set, and ``tx_idle``
  is set only when no flit is on the lanes and no replay runs.
- The replay timer counts only while flits are held, no replay runs and the ACK transfer
  is not frozen. An ACK in the cycle in which it fires cancels its replay.
- The next width step starts only after both ends have switched to the last one, and at
  most one MARK of a pair is lost.
- A replay decision withdraws the flit whose first block is still in the slot register,
  and that flit is sent once, in its turn in the replay. A flit whose first block has left
  is sent whole, even when the NAK or a later ACK acknowledges it, and no read is
  squashed. Freed flits whose replay has not started are skipped.
- A replay restarts from the flit after the NAK's number, or from the oldest held flit on
  a timeout.
- A replay read is issued one edge before the beat register takes it, and only while
  ``fl_tx_ready`` is low. At Gen5 a replayed flit starts on an even frame cycle, never in
  the slot before the stall, and may cross the stall.
- The NAK-to-replay time runs from the edge that captures ``fl_ack_valid`` to the edge that
  puts beat 0 of the first replayed flit on ``pipe_tx_data``. For a NAK merged during a
  freeze it runs from the edge that ends the freeze. It is at most 7 at x8 at both rates,
  also when a MARK pair falls due.
- The partner names in a NAK the flit before the first one it lost, sends no second NAK
  before that flit arrives, and acknowledges duplicates.

Bench cases
-----------

Each counterexample above becomes a directed case of the top-level testbench. Cycles are
tx_lclk cycles at x8, and E0 is the edge that captures the NAK at the ``fl_ack_`` pins.

=====================  ===========================================================  ============================================================
case                   stimulus                                                     expected
=====================  ===========================================================  ============================================================
nak_two_df             Gen6. Flit A needs a DF set (a lane's first word within two  B goes out as IDLE. DF of A at E6, beat 0 of A at E7, beat 0
                       bits of ``16'hC35A``) and is sent whole. Flit B starts at    of B at E11, so ``nak_replay_cycles`` is 7 and B appears
                       E0 with a NAK naming the flit before A.                      once.
nak_at_flit_start      Gen6, no DF sets. A flit starts at E0 with a NAK at E0       First replayed beat at E6, the withdrawn flit at E10.
                       naming the flit before an older held flit.
nak_df_on_lanes        Gen6. A flit that needs a DF set starts at E0 - 1, and the   That flit goes out whole. First replayed beat at E7.
                       first replayed flit needs one as well.
nak_idle_lanes         Gen6, no flit in flight, NAK at E0, flit layer offering a    No flit accepted after E0. First replayed beat at E4.
                       flit at every edge.
nak_gen5_stall         Gen5. A flit starts at frame position 60 with a NAK at E0.   The flit goes out as IDLE, stall at cycle 64, first replayed
                                                                                    beat at E7.
nak_on_df              Gen6. A replay of three flits runs and the third needs a DF  With the DF set in the slot register the flit is withdrawn and
                       set. A second NAK is decided while that DF set is in the     replayed in its turn. With the DF set past it the flit goes
                       slot register, and in a second run one edge later.           out whole, then the replay restarts.
nak_mid_replay         A second NAK while a replayed flit is halfway on the lanes.  That flit completes, then the replay restarts from the flit
                                                                                    after the new NAK's number, and no flit is broken.
ack_frees_replaying    An ACK frees the flit whose replay has started, and a later  The flit goes out whole, the freed later flit is skipped.
                       held flit.
timer_at_flit_start    The replay timer fires at the edge that accepts a new flit.  The flit is withdrawn and sent once, after the older flits.
gen5_fresh_refused     Gen5, flit layer offering flits at every edge.               No fresh flit has a beat in cycle 64, but a replayed flit may.
rate_change_retry      A NAK or a replay timeout, then ``tx_stop`` before the       The replay runs while ``tx_stop`` is set, ``tx_idle`` follows
                       replay has started.                                          its end, and the rate change completes with no flit lost or
                                                                                    duplicated at the flit layer.
width_change_retry     A width step during a replay, with one of the two MARK sets  The replay continues at the new width and the partner
                       corrupted.                                                   takes every flit once.
last_ack_lost          The last ACK before the flit layer goes idle is dropped.     The replay timer replays, the partner acknowledges the
                                                                                    duplicate, and the buffer drains.
ack_freeze_merge       During an ACK freeze, an ACK then a NAK, and in a second     One NAK with the latest number is delivered in the cycle after
                       run a NAK then an ACK.                                       the freeze ends, and the replay starts even with ``tx_stop``
                                                                                    set.
=====================  ===========================================================  ============================================================
