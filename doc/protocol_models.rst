Twinberry-L0P protocol models
=============================

The replay rules of the block are model-checked with two Murphi models in ``model/``.
``replay_messages.m`` holds the messages between this TX, the lanes and the link
partner's flit layer. ``replay_pipeline.m`` holds the replay controller's pipeline at x8,
one lane-clock edge per step, with the tables that the pipeline reads and writes. The rules
themselves are in *Twinberry-L0P specification*, sections 'Flit numbering and the replay
window', 'TX pipeline', 'Width change' and 'Rate change'.

Running the models
------------------

You run both models with::

    make -C model model

Rumur translates each model to C, the C is compiled with ``-O2 -mcx16``, and the verifier
runs on 4 threads with a limit of 300 s (``TIME_LIMIT``). The target fails when a verifier reports an
error, breaks a liveness property, finds a deadlock or runs out of time. Products go to
``build/model`` (set ``BUILD`` to move them). The target is not part of CI.

============  ======================================  =========  ===========  ========  =============
model         size                                    states     rules fired  run time  result
============  ======================================  =========  ===========  ========  =============
messages      window 3, sequence space 6              2,307,930  11,591,352   30 s      no error
pipeline      window 3, sequence space 6, x8, Gen6    106,683    205,951      2 s       no error
              and Gen5 from all 65 frame positions
============  ======================================  =========  ===========  ========  =============

Both models were also run once with a window of 4 and a sequence space of 8, by editing
their constants. The message model then took 118 s for 7,697,560 states and the pipeline
model 6 s for 316,374 states, both without error. All times are from 4 threads on the
project's build machine.

Message model
-------------

The model contains four parties and two channels.

- This TX numbers fresh flits, keeps each in slot ``seq mod 3`` until it is acknowledged,
  replays every held flit on a NAK or when the replay timer expires, and changes width by
  sending a MARK pair. A replay is sent at the width in force.
- The lanes carry up to two blocks in order. They may corrupt any flit and one MARK of
  each pair, and the partner's egress may drop a flit whole.
- The partner's RX and flit layer switch width on the MARK pair as the specification
  states, take flits in order, drop and acknowledge duplicates, and send one NAK for a gap
  or a corrupt flit until the expected flit arrives.
- The replies (cumulative ACK and NAK) travel back in order, up to two at a time, and any
  of them may be lost.
- The ACK capture passes each reply to the TX. During a rate change the sequencer sets
  ``tx_stop``, waits for ``tx_idle``, freezes the transfer, and releases it, and while it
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
whenever a flit is held outside a rate change. Width steps are limited to two per run, so
that progress cannot be reached only by stepping back to the width a flit was first sent
at.

Pipeline model
--------------

One rule is one tx_lclk edge at x8. Its inputs are the flit layer starting a flit (with or
without the need for a DF set) and an ACK or NAK at the ``fl_ack_`` pins. The state holds
the ingress, hold, beat, read-data and PIPE output registers, the ACK capture register on
rx_lclk (E0), whose content the TX decides at the next edge (E1), the held window, and a
slot table with each slot's flit, beats written, DF flag and whether the partner has
received it whole.

The model keeps only the stalls and bypasses that the specification states:

- The replay macros have one port. Each accepted beat is written at its accepting edge, and
  a replay read is issued only in a cycle without a write and only when the beat register
  can take the data at the next edge.
- ``fl_tx_ready`` changes only at flit boundaries. It is low after a NAK at the pins, while
  a replay runs, with the window full or the hold register occupied, and at Gen5 when the
  flit's first beat would not reach the lanes on an even frame cycle at or below 60.
- At Gen5 the frame has 65 cycles with the stall at cycle 64, and blocks take two cycles.
  A replayed flit may run across the stall, with its reads paused, and a fresh flit may not.
- At Gen6 a DF set goes out before each flit that needs one.
- A new NAK drops the replayed beats of every flit that has not reached the lanes. The
  replayed flit on the lanes is finished first, and the replay then restarts from the
  oldest held flit.

The checks are the NAK-to-first-replayed-beat bound, that no beat is read before it is
written or after its slot was given to another flit, that flits leave whole and in order,
that a DF set precedes every flit that needs one and is followed by that flit, that no
fresh flit crosses the Gen5 stall, that no read data and no held beat is lost, and that
every replay ends. The bound is counted from the edge at which the NAK is at the pins to
the edge at which the first replayed beat is loaded into the PIPE output register.

The model leaves out the widths x4, x2 and x1, ordered sets other than IDLE and DF, the
replay timer, training, electrical idle and the rate change. A MARK pair or a requested
ordered set sent at the flit boundary before a replay would add its own lane cycles to the
bound. The partner appears only through its replies: a NAK names the flit before one that
the partner received whole, and no second NAK arrives before the first replayed beat.

Findings
--------

Each finding below was found as a counterexample, either in the model as first written or
in a variant that removes one rule. The step count is the length of the counterexample in
rules (lane-clock edges for the pipeline model).

1. **The Gen6 bound does not count DF sets.** Each DF set that goes out between the NAK
   and the first replayed beat adds one lane cycle. When the flit accepted at the NAK's
   edge and the first replayed flit both need a DF set, the first replayed beat reaches
   the PIPE register 8 cycles after the NAK, which is over the specification's 6 and the
   requirement's 7 (17 steps). The committed model therefore checks 6 cycles plus the DF
   sets sent in the window at Gen6, and 7 cycles at Gen5. Variants with one cycle less
   fail at both rates, so both bounds are reached. A variant in which the NAK decision
   also drops the fresh beats of a flit that has not reached the lanes (the flit stays
   held and goes out in the replay) meets 7 cycles at Gen6 in every state and fails at 6.
   The specification must choose between stating 8 cycles and adopting that change.
2. **A squash must not separate a DF set from its flit.** When a new NAK is decided at the
   edge at which a replayed flit's DF set goes out, dropping that flit leaves a DF set
   followed by an IDLE set, and the RX takes the IDLE as a flit (26 steps). The model
   counts a flit as on the lanes from its DF set on.
3. **``tx_idle`` must not wait for a replay that ``tx_stop`` holds back.** With a replay
   pending when ``tx_stop`` is set, a ``tx_idle`` that waits for the replay never comes,
   and the rate change stops (deadlock, 4 steps).
4. **A replay must use the width in force.** Replaying a flit at the width it was first
   sent at never completes after a width change, because the partner's RX has switched
   (progress fails, 31 steps).
5. **The partner must acknowledge duplicates.** If it drops them silently and the last ACK
   is lost, the replay timer repeats the replay for ever (progress fails, 36 steps).
6. **The replay timer is needed.** Without it a lost NAK or ACK leaves flits held for ever
   (progress fails, 25 steps).
7. **The sequence space must be at least twice the window.** With a space equal to the
   window, an ACK for a full window reads as an ACK for nothing, and the ownership check
   fails (8 steps). A space of twice the window passes. The design's 1024 numbers against
   64 held flits meet this.
8. **Width steps must not overlap.** If the next MARK pair is sent before the partner has
   switched to the last width, the partner sees a MARK for the width it already uses (17
   steps).
9. **The mechanisms of the pipeline are all needed.** Without clearing ``fl_tx_ready`` on
   the NAK at the pins, a flit starts one cycle after the NAK and the Gen6 bound fails
   with no DF set (15 steps). Without refusing Gen5 fresh flits that would cross the stall,
   a fresh flit runs into cycle 64 (6 steps). Without the squash, or without finishing the
   replayed flit on the lanes, a flit is broken on the lanes (25 and 28 steps).

The merge rule for a frozen ACK transfer passes. A variant that keeps the first number
instead of the latest, and one that drops the sticky NAK, pass as well, because the replay
timer recovers the lost information. The merge rule therefore decides only how fast a
retry starts after a rate change.

Decisions taken in the models
-----------------------------

The specification leaves the following open. The models take them as listed, and the
specification should state them.

- ``tx_stop`` stops replayed flits as well as fresh ones at a flit boundary. ``tx_idle``
  means that no flit is on the lanes, whether or not a replay is held back, and the replay
  resumes when ``tx_stop`` clears.
- The replay timer fires only outside a rate change. A variant in which it may fire at any
  time also passes, so the RTL may do either.
- The next width step starts only after both ends have switched to the last one, and at
  most one MARK of a pair is lost.
- An ACK that frees a flit whose replay reads have begun does not stop it, and the flit
  goes out whole. Freed flits whose reads have not begun are skipped. The freed slot can
  still be read, because no fresh flit is accepted while a replay runs.
- A new NAK lets the flit on the lanes finish, counting a flit as on the lanes from its DF
  set or first beat, drops the replayed beats of later flits, and restarts the replay from
  the oldest held flit. Fresh beats are not dropped (see finding 1).
- A replay read is issued only when the beat register can take its data at the next edge,
  so the read controller looks one cycle ahead at the Gen5 stall, a pending DF set and the
  Gen5 block boundary.
- At Gen5 a replayed flit starts on an even frame cycle and may cross the stall.
- The NAK-to-replay time is counted from the NAK at the pins to the load of the PIPE
  output register.
- The partner names in a NAK the flit before one that it received whole, sends no second
  NAK before the replay reaches it, and acknowledges duplicates.

Bench cases
-----------

Each counterexample above becomes a directed case of the top-level testbench. Cycles are
tx_lclk cycles at x8, and E0 is the edge at which the NAK is at the ``fl_ack_`` pins.

=====================  ===========================================================  ============================================================
case                   stimulus                                                     expected
=====================  ===========================================================  ============================================================
nak_two_df             Gen6. Flit A needs a DF set (a lane's first word within two  As specified: DF at E2, B at E3 to E6, DF at E7, beat 0 of A
                       bits of ``16'hC35A``) and is sent whole. Flit B also needs   at E8, so ``nak_replay_cycles`` is 8 and the case fails the
                       one and starts at E0, with a NAK naming the flit before A.   requirement until finding 1 is decided.
nak_at_flit_start      Gen6, no DF sets. A flit starts at E0 with a NAK at E0.      First replayed beat at E6.
nak_idle_lanes         Gen6, no flit in flight, NAK at E0, flit layer offering a    No flit accepted after E0. First replayed beat at E4.
                       flit at every edge.
nak_gen5_stall         Gen5. A flit starts so that its beats are on the lanes at    Stall at cycle 64, first replayed beat at cycle 0, which is
                       frame cycles 60 to 63, with a NAK at its first edge.         7 cycles after the NAK.
nak_on_df              Gen6. A replay of three flits runs and the third needs a DF  The third flit follows its DF set whole, then the replay
                       set. A second NAK is decided at the edge at which that DF    restarts from the oldest held flit.
                       set goes out.
nak_mid_replay         A second NAK while a replayed flit is halfway on the lanes.  That flit completes, then the replay restarts from the
                                                                                    oldest held flit, and no flit is broken on the lanes.
ack_frees_replaying    An ACK frees the flit whose replay reads have begun, and     The flit goes out whole, the freed later flit is skipped.
                       a later held flit.
gen5_fresh_refused     Gen5, flit layer offering flits at every edge.               No fresh flit has a beat in cycle 64; a replayed flit may.
rate_change_retry      A NAK or a replay timeout, then ``tx_stop`` before the       ``tx_idle`` is set with the replay held back, the rate
                       replay has started.                                          change completes, and the replay runs after ``tx_stop``
                                                                                    clears, with no flit lost or duplicated at the flit layer.
width_change_retry     A width step during a replay, with one of the two MARK sets  The replay continues at the new width and the partner
                       corrupted.                                                   takes every flit once.
last_ack_lost          The last ACK before the flit layer goes idle is dropped.     The replay timer replays, the partner acknowledges the
                                                                                    duplicate, and the buffer drains.
ack_freeze_merge       During an ACK freeze, an ACK then a NAK, and in a second     One NAK with the latest number is delivered when the
                       run a NAK then an ACK.                                       freeze ends, and the replay follows ``tx_stop`` clearing.
=====================  ===========================================================  ============================================================
