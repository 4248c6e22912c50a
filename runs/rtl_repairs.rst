Twinberry-L0P RTL repairs
=========================

Thirteen faults of the RTL at 7ff1c7d were shown at the ports with legal input: seven lose
or damage data or hang the link, six are smaller. Each is mended at its cause, and each but
the last (a comment in the constraints) has a bench run that fails on the RTL of 7ff1c7d
and passes on the repaired RTL. The rules that changed are stated in *Twinberry-L0P
specification*, in the sentences that held the old ones.

Changes before the repairs
--------------------------

The RTL and the firmware image were frozen at 5005373. Four changes followed before the
repairs below.

In the first, the RX lane front had retired a shed lane on MARK copy 0,
after which the lane no longer held the others in lockstep. At Gen5 with that lane skewed
by two lane cycles, its stall fell between the two copies, the lane fell a word behind,
and the destriper framed copy 1 against a stale word as a flit, which reached ``fl_rx``
corrupted. The bench run ``shed`` fails on the frozen RTL at its first x8 to x4 step, and
so does one seed of the long Gen5 ``sweep``. A shed lane now leaves the lockstep on the
block's decision of the markers, after copy 1 (*Twinberry-L0P specification*, 'Width change'). The firmware image
and the outline are unchanged.

A second change followed a sampled gate-level run of the bench run ``df`` at x4, which
reached ``fl_rx`` with a damaged flit, as did the same run on the RTL with the simulator's
random start values of seed 8. The first word of the first flit after training, behind a
DF set, looked like ALIGN on lane 2. The lane found ALIGN there while the framing still
noted training, and the window that opened stalled the lanes until a deskew FIFO dropped
a word. Each lane now follows the Gen6 flits in its raw stream (*Twinberry-L0P specification*, 'Training and
alignment'). The bench run ``first_flit`` fails on the RTL before this change.

A third change followed the four-state reset simulation of the synthesized netlist, in
which ``fl_tx_ready`` and the PIPE TX outputs stayed unknown after reset. Synthesis had put
the reset of the three ``LINK_CMD`` toggles into both arms of a multiplexer that their own
state selects, which holds an unknown state through reset in simulation, although any real
state resets. The toggles now take their write as an XOR term with no enable, an
equivalent form that synthesis builds with the reset after the multiplexer.

A fourth change narrows the second. A lane took any word that was not an OS header as the
start of a flit, so an IDLE with two header bits in error just ahead of a training ALIGN
hid that ALIGN, and the lane was marked failed. The bench run ``first_flit`` sends such an
IDLE on each lane at x8, x4, x2 and x1 and fails on the RTL before this change, the design
retraining after the first damaged IDLE at x8. A lane now starts a flit only on a word
three or more bits from the header, since the TX puts a DF ahead of any closer one. That
form alone failed the bench run ``skew`` (seed 1): a retrain command set the RX to x8 while
x4 flits still arrived, lanes 1 to 3 counted them in x8 flits, lost their phase on a flit
word two bits off the header, and hid the first training ALIGN, so the window that stood
marked them failed. A lane therefore follows flits only from an alignment on (*Twinberry-L0P specification*,
'Training and alignment').

Faults, mends and runs
----------------------

==  ============================  ==================================================  =======================================
#   bench run                     mend (unit: signal)                                 on the RTL of 7ff1c7d
==  ============================  ==================================================  =======================================
1   ``widen_idle``, ``widen_idle  ``l0p_rx_destriper``: ``training_seen`` cleared at  RX width x4 2 us after the partner came
    +narrow=0``                   every width switch, so an aligned RX opens no       up at x8 (LINK_STATUS ff0061ab); x2 to
                                  window on the ALIGN behind the partner's markers    x1 to x2: 030061a1
2   ``align_skew``                ``l0p_rx_align``: a window that opens within        round 1, lanes f0 failed by a realign
                                  DESKEW_DEPTH - 1 cycles of a cycle in which no      50.6 ns into training (fff060ef)
                                  window could take an ALIGN (``settle``,
                                  ``strict``) counts only with every active lane
3   ``lane_fail``, ``lane_fail    ``l0p_os_decode``: failed lanes neither vote nor    no link at x4 within 30 us of the
    +garbage=02``                 count; content from the lowest lane that is not     retrain (fff060ef); lane 1 broken: no
                                  failed                                              link at x1 (03026125)
4   ``align_data``                ``l0p_rx_path``: ``follow`` keeps the lane fronts'  round 0, lane 1 failed by a realign
                                  flit follower running from an alignment to the      (030260e5)
                                  lane reset, a rate change or a return to x8
5   ``idle_noise``                ``l0p_rx_destriper``: ``shed`` from the block's     corrupted flit 253 at ``fl_rx``, then
                                  decision of the markers; ``l0p_rx_lane`` no longer  every later flit
                                  retires a lane on its own decode
6   ``shed_mark``, ``shed_mark    as 5: shed lanes leave the lockstep read            corrupted flit 379 at ``fl_rx`` (Gen5:
    +rate=1``                     (``lockstep_ready``) on the block's decision        848)
7   ``widen_race``                ``l0p_tx_scheduler``: ``start_training`` on the     round 0: no link at x8 within 10 us
                                  partner's markers of a width increase               (ff0061af)
                                  (``rx_width_up``) once the TX width is at least
                                  the new width
8   ``mailbox``                   ``l0p_link_ctrl``: ``u_os_queue`` four deep         read 4 of OS_RX empty
9   ``reset_flag``                ``l0p_apb_regs``: ``IRQ_STATUS.link_reset`` set     the bit cleared by a write that ended
                                  while the synchronized TX lane reset lasts          15.9 ns after ``link_rst_n`` rose
10  ``idle_os_tx``                ``l0p_tx_scheduler``: ``os_first`` and              the partner decoded no WNAK for the set
                                  ``replay_start`` held off while ``ei`` is set       written 0 ns into the idle period
11  ``timer_cut``                 ``l0p_replay_buffer``: ``timer_due`` on             no replay within 200 ns of lowering
                                  ``timer >= replay_timeout - 1``                     REPLAY_TIMEOUT to 220
12  ``rate_nak``                  ``l0p_tx_scheduler``: ``position_next`` held at 0   Gen5 ordered-set block with unequal
                                  while the slot is not a Gen5 one                    halves on lane 0
13  none (a comment)              ``sdc/twinberry_l0p.tcl``: the comment above the    n/a
                                  ``pipe_phy_status`` budget names pclk_g6
==  ============================  ==================================================  =======================================

The failing lines are from the bench of this change built on the RTL of 7ff1c7d (Verilator,
``+verilator+seed+1``, ``+period_ns=1``); every run passes on the repaired RTL. The runs
belong to the second bench of the sign-off configuration, which the coverage and mutants
checks run.

Faults 1 to 6 were also run with DESKEW_DEPTH 6, by a local change of the design's default
and ``+deskew_depth=6`` that is not committed, since a bench may not override parameters:
each fails before and passes after the repairs.

Choices and limits
------------------

- Fault 7: the partner's markers start a training only once this end's TX width is at least
  the new width. Started at any width, they ended the partner's own training early when the
  partner widened first, and 5 of the 12 runs of ``design.json`` failed. While this end is
  narrower, its own markers follow and start the training.
- Fault 9 reads the TX lane reset alone; both lane resets release together on pclk_g6.
- The strict window of fault 2 costs one ALIGN period (16 blocks) when it is dropped.

Not covered by a committed run: fault 1 at Gen5 (it passes on the old RTL at DESKEW_DEPTH 3
and 6 in ``widen_idle +rate=1``), fault 4 at x4 (``align_data +width=2`` passes on the old
RTL with seed 1), fault 2 through the seven-step rate change, fault 5 with data blocks
whose sync header reads ``01``, and fault 6 with copy 0 lost (a local probe passes).

Later findings
--------------

Three more cases were found by reading the repaired RTL and then driven at the ports. Two
are faults, mended in the second round of repairs.

Fault 4's cause acts after the lane reset and a retrain command too. From either, the lane
fronts follow no flits until the RX aligns, and the partner sends flits until it has seen
32 cycles of this end's electrical idle, so an ALIGN look-alike in that payload opens a
window that counts. The run ``align_idle`` fails on the RTL of the thirteen repairs::

    BENCH FAIL: align_idle: retrain from x4: round 0, lanes 11110000 failed after the partner's payload (LINK_STATUS fff060af) (at 10221.370 ns)
    BENCH FAIL: align_idle: lane reset from x4: round 0, lanes 11110000 failed after the partner's payload (LINK_STATUS fff060af) (at 10226.370 ns)

With ``+width=3`` (retrain from x8) it fails the same way, and with ``+width=1`` (retrain
from x2) no link comes up at x8 within 20 us (``ff0060ef``). The lane-reset variant needs a
partner that takes 64 cycles of idle as a reset (``+idle_detect=64``); with the partner's 32
it passed 8 and 40 rounds. The mend is one register: an unaligned RX opens no window while
its own TX holds the lanes in electrical idle (``ei_period`` in ``l0p_rx_path``). Its first
layout, run full-14 at ae2c872, missed sign-off (below), and the current RTL carries it
again from the second round of repairs (below).

Fault 6's mechanism is left with MARK copy 0 lost as well. ``shed_lost`` sends the Gen6 x8
to x4 switch of ``shed_mark`` with copy 0 one lane short of a majority and copy 1 unreadable
on lanes 4 and 5, so the block decides copy 1 alone, and only one marker is lost. The shed
lanes learn of the switch two cycles after copy 1 is read, and until then an empty shed
lane whose own copy 1 was unreadable holds the lockstep read for a cycle, so the kept
lanes at full skew drop a word::

    partner: MARK copy 1 unreadable on lanes 00110000 at 9459.500 ns
    BENCH FAIL: corrupted flit at fl_rx (expected partner flit 379, no identity in beat 0, first bytes d28c2c77f9df3ee61add0f08162e3078) (at 9478.000 ns)

Every later partner flit arrives damaged (41 error lines). At Gen5 (``+rate=1``) the run
passes. A grace period for empty lanes breaks the Gen5 stall, one more FIFO word on each
lane costs about 528 registers, and the shed lanes' electrical idle comes too late from the
PHY, so none of these is the mend. The second round of repairs (below) mends it without a
register.

A Gen5 flit still on the lanes when step 4 of the rate change returns the rate to Gen6
goes out with ``pipe_tx_start_block`` high in each of its remaining cycles. Its logic is
the frame position that fault 12's mend changed (``position_next`` in
``l0p_tx_scheduler`` follows the lane rate, not the slot's). *Twinberry-L0P interface*
defines ``pipe_tx_start_block`` for Gen5 alone, the PHY is switching rate in those cycles,
and the flits cut by step 4 are sent again after step 7, so no stated rule is broken and
the RTL is left as it is.

Layout of the repaired RTL (full-13, full-13b)
----------------------------------------------

Run full-13 is one ``make -k -j2 signoff`` from an empty build folder at f90e2a4 (the RTL,
constraints and flow of 9c7d916). Synthesis gave 61,189 cells (14,472 um2, against
61,845 before the repairs). The tree and global-route passes judged each sign-off mode at
each corner in its own session; every shift session clocked 11,496 of 11,496 registers.

======================  ==========================  ==========================
stage                   setup, SS (ps)              hold, FF (ps)
======================  ==========================  ==========================
tree                    +10.2 (func_g6, func_g5)    -0.3 (scan_shift)
global route            +0.0 (func_g6, func_g5)     +8.8
detailed route          +14.1 (func_g6, func_g5)    +2.0 (func), -0.7 (scan_shift)
======================  ==========================  ==========================

Detailed routing ended with 0 violations and 472,113 um of wire. The ECO stage's round
added 11 hold cells and routed their 22 changed nets, and the router left one M2 short on
them after three iterations::

    eco_repair: 1 routing violations, 1 on the 22 routed nets, 0 between other wires
    eco_repair:   on a routed net: Short on M2 at (119.8300, 106.9560) - (119.8670, 106.9740), sources net:_003393_ net:_052460_

The short lies inside the cell ``_098955_`` (NOR2x1), between its input A (``_003393_``,
whose driver the round had given a hold cell, ``hold13357``) and its output Y
(``_052460_``). The stage routed ``_052460_`` and ``net6788`` (input B) again, and the
short stayed in the same place, so the round was dropped and the routed database went
to the final stage as it was. Sign-off then fails ``slack`` alone, on one hold path in
``scan_shift`` at FF (-0.66 ps, ``scan_in[11]`` to the SI pin of lane 6's
``in_data[60]``); the own checks pass.

The router had stopped at its third iteration because the stage allowed no more. Its first
two iterations pass over the whole block (about 8 minutes each); the later ones work only
around the violations left. The route phase of the round, run alone on the round's
repaired database with up to 31 iterations, cleared the short in the fourth (2 s), so the
stage of 20c4321 lets the router run up to 21 and stop at the first iteration that leaves
no violation.

Run full-13b took full-13's routed database through that stage, the final stage and
sign-off, in one ``make -k -j2 signoff`` in full-13's build folder (only the ECO stage's
inputs had changed). The round again added 11 hold cells, and its router left 33, 2, 1 and
then 0 violations in four iterations (19.5 minutes); the stage took 38.5 minutes. After
the round, setup was +14.1 ps at SS and hold +5.1 ps at FF in ``scan_shift`` and +6.5 ps
in the functional modes. Sign-off then failed only on the open-item row of the hold miss,
which no longer failed. With the row removed (1edea4b), the same database gave **SIGNOFF
PASS**, 28 checks:

=======================  ==============  ==============
figure                   full-13         full-13b
=======================  ==============  ==============
setup, SS (ps)           +14.1           +14.1
hold, FF (ps)            -0.66           +5.12
standard cells routed    66,177          66,188
cell area (um2)          9,482.2         9,483.3
wire length (um)         472,114         472,149
power (mW)               61.01           61.01
sign-off                 FAIL (slack)    PASS
=======================  ==============  ==============

Layout of the electrical-idle window rule (full-14)
---------------------------------------------------

Run full-14 is one ``make -k -j2 signoff`` from an empty build folder at ae2c872: the RTL
of the thirteen repairs with the rule that an unaligned RX opens no window during its own
TX's electrical idle (one register), and the ECO stage of 20c4321.

======================  ==========================  ==========================
stage                   setup, SS (ps)              hold (ps)
======================  ==========================  ==========================
tree                    +0.7 (func_g6, func_g5)     0.0 FF
global route            +4.0 (func_g6, func_g5)     +6.3 FF
detailed route          +14.4 (func_g6, func_g5)    -14.6 SS and -2.6 FF (scan_shift)
======================  ==========================  ==========================

Detailed routing ended with 0 violations and 473,244 um of wire. Both hold misses are on
shift paths from a ``scan_in`` port into lane 6's ``in_data`` SI pins (``in_data[58]`` at
SS). The ECO round added 11 hold cells, and its first router attempt stopped after 10.8
minutes::

    [ERROR DRT-1231] Pin u_sequencer.u_apb_regs.cfg_runway\[7\]$_SDFFE_PN0P_/SE does not have access point

The stage destroyed the wires of that pin's net (``net8646``, a scan enable) and routed
again. That attempt left 19 violations on the routed nets at nine places on M2 to M4 (11
shorts, the rest cut, metal and end-of-line spacing), the same 19 from its second iteration
to its twenty-first. The third attempt also routed the 34 nets that they named again and ended
with the same 19, so the round was dropped and the routed database went on as it was.
The stage took 57.2 minutes. The places lie at the round's hold cells, such as
``fl_tx_data[45]`` against ``fl_tx_data[61]`` on M4 at (159.54, 125.09); why two routed
nets stay shorted through 19 iterations was not found.

Sign-off of the routed database then failed ``slack`` alone, on one shift path::

    fail hold/scan_shift/SS: -0.01456 ns (at least 0), scan_in[11] to u_rx_path.g_lane[6].u_lane.in_data[58]$_DFF_P_/SI; 1 of 23600 endpoints miss, by 0.01456 ns in all

The same path missed by 5.5 ps at TT and 2.6 ps at FF. The other 27 checks passed, among
them coverage (99.9% of lines, 99.4% of branches) and mutants (29 of 30, 19 of 20) with the
four ``align_idle`` runs in the second bench, and ``checks: PASS``. Synthesis gave 61,198
cells, 16 more than full-13; cell area was 9,503 um2 and power 61.00 mW.

ECO retries on full-14's database (full-14b)
--------------------------------------------

The 19 violations of full-14's round came from its retries, not from the placement or the
pin access of its hold cells. The detailed router keeps its own copy of the design between
calls in one OpenROAD session, and the stage retried in the session of the stopped attempt.
The second attempt read no design (its log has no ``Reading design`` line), began its pin
access at 21,376 MB against the first attempt's 2,865 MB, and counted 19 violations at 10%
of its first iteration, the count that the first attempt had reached when it stopped. Both
retries ended with the same report, and from their third iteration on each iteration took
no time. Each of the 19 lies between a changed net and an untouched wire or via on the same
track, such as ``fl_tx_data[45]`` over ``fl_tx_data[61]`` on M4 at (159.59, 125.10).

The route phase alone, in a new session on the round's repaired database and with the
stopped net routed from its guides from the start, left 60 violations after the first
iteration and none after the second (18.7 minutes). Only the 23 routed nets' wires
changed. The same placement of the 11 hold cells therefore routes clean.

The stopped pin belongs to ``net8646``, a scan enable of 47 SE pins whose wires lie 30 um
or more from the round's nearest hold cell. The route stage had joined it to this pin by
two VIA23 on the pin's own M2 shape, linked by an M4 jumper. The router cannot take up
that wiring: a second session with the net's guides and wires kept stopped on the same pin,
while with its wires destroyed the net routed from its guides in the first session above.
The stop does not come from the round's cells, and it repeats: the first attempt of
full-14b stopped on the same pin at the same point. Why the first iteration, which passes
over the whole block, takes up this net while its guides are cleared was not found.

The ECO stage now runs each route attempt in a session of its own, from the round's
repaired database. An attempt that stops on DRT-1231, or leaves violations on the routed
nets, names the nets that the next attempt routes too, as before. Run full-14b took
full-14's routed database through that stage in a copy of full-14's build folder, with 8
threads a session::

    eco: round 1, attempt 1 named 1 more nets to route: net8646
    eco_repair: detailed route attempt 2 took 23.6 min
    eco_repair: 0 routing violations, 0 on the 23 routed nets, 0 between other wires

The repaired database was the same file as full-14's. The figures are the stage's own
measurement after the round, the worst over the modes at each corner:

==========================  ==================  ==================
figure                      full-14             full-14b
==========================  ==================  ==================
route attempts              3, round dropped    2, round routed
violations on routed nets   19                  0
setup, SS (ps)              +14.4               +14.4
hold, SS (ps)               -14.6 (scan_shift)  +24.6
hold, FF (ps)               -2.6 (scan_shift)   +5.1
scan_shift ends under 5 ps  12 at FF            0
wire length (um)            473,244             473,250
vias                        732,556             732,593
ECO stage (min)             57.2                57.7
==========================  ==================  ==================

The first attempt still spends its 14 minutes before the stop. The final stage, sign-off
and the own checks were not run on full-14b. An attempt that leaves violations on the
routed nets has run only with the router replaced by a stub that writes full-14's report
of the 19: the session named the 34 nets that full-14's third attempt had routed again,
and the next session routed them with the others (57 nets).

Second round of repairs
-----------------------

Four more faults of the RTL at 7c30fc7 were shown at the ports with legal input, and the two
faults of 'Later findings' were still open. Each is mended at its cause, and each has a run
in the second bench that fails on the RTL of 7c30fc7 and passes on the repaired RTL.

==  ===========================  ===================================================  ======================================
#   bench run                    mend (unit: signal)                                  on the RTL of 7c30fc7
==  ===========================  ===================================================  ======================================
1   ``follower +input=A``        ``l0p_rx_lane``: the flit follower's length          ``IRQ_STATUS.align_fail`` after the
                                 (``flit_width``) is set by a MARK that the lane      realign (000003a2); DESKEW_DEPTH 6:
                                 finds between flits, and returns to the RX width     lane 2 failed (0f04612a)
                                 on the switch or DESKEW_DEPTH + 8 cycles after the
                                 last MARK on any lane (``mark_wait``,
                                 ``l0p_rx_path``)
2   ``align_pair``,              ``l0p_rx_align``: the lockstep read holds for a      corrupted flit 650 at ``fl_rx``, then
    ``align_pair +widen=1``      window only while it can still count with the        every later flit (``+widen=1``: 833)
                                 lanes that have not passed its ALIGN
                                 (``countable``), and reads on as a window closes
                                 without counting
3   ``restart``,                 ``l0p_rx_align``: every window close is blind, and   round 5, lanes 2 and 5 failed
    ``restart +lookalike=1``     a window that opens in the closing cycle is          (ff2460af); ``+lookalike=1``: lane 7
                                 strict                                               failed (ff8060af)
4   ``nak_ignore``               ``l0p_tx_scheduler``: ``nak_now`` only for a NAK     first replayed beat 8 lane cycles
                                 in the held window (``ack_in_window`` from           after the NAK, bound 7
                                 ``l0p_replay_buffer``)
5a  ``align_idle`` (four         ``l0p_rx_path``: ``ei_period``, so an unaligned RX   lanes f0 failed after the retrain
    variants, ``+exact=1``)      opens no window during its own TX's electrical       from x4 (fff060af; ``+exact=1``:
                                 idle                                                 fff0612f)
5b  ``shed_lost``,               ``l0p_rx_align``: an empty lane no longer holds the  corrupted flit 379 at ``fl_rx``, then
    ``shed_lost +mark_off=10``   read when a lane of its power-of-two group or        every later flit
                                 below has just read its own MARK copy 1
                                 (``leaving``)
==  ===========================  ===================================================  ======================================

The failing lines are from a Verilator build of the bench of this round on the RTL of
7c30fc7, and every run passes on the repaired RTL. With a local change of the design's
default to DESKEW_DEPTH 6 and ``+deskew_depth=6``, not committed, each run of the table,
``follower +input=B`` and ``+input=C``, and the runs ``workload``, ``skew``, ``first_flit``,
``shed``, ``shed_mark``, ``align_skew``, ``align_data``, ``widen_idle``, ``idle_noise``,
``lane_fail`` and ``widen_race`` pass on the repaired RTL. The sign-off command's bench check
passes (18 of 18), with the NAK-to-replay figure at 6 cycles and TX latency at 2.

The rules that changed are stated in *Twinberry-L0P specification*, 'Training and
alignment' (which lanes may open a window, the flit length of the follower, and which window
counts only with every lane), 'TX pipeline' (a NAK outside the held window delays no
replay) and *Twinberry-L0P interface*, 'ACK and NAK'. Fault 1 adds 28 registers (three a
lane, four shared), fault 5a one, and the others none.

Limits of the runs:

- ``restart`` does not isolate the mend of fault 3. With the electrical-idle rule of 5a
  alone, in a scratch copy at DESKEW_DEPTH 6, both of its variants pass, because no window
  opens while the restarted training arrives. The mend of fault 3 was checked by a
  unit-level probe of ``l0p_rx_align`` outside the repository, driven with the fault's ALIGN
  timing: ``lane_fail`` 30 before the mend and 00 after, and in 4,000 random trials a healthy
  lane was failed 191 times before and never after.
- ``follower +input=B`` and ``+input=C`` pass on the RTL of 7c30fc7 as well. In input C both
  lanes that lose count miss the same ALIGN, so no window counts without one of them; input B
  probably needs a partner that starts its training again on this end's markers of a width
  increase, which the partner model does not do.
- ``align_pair +widen=1`` starts the partner's training again in the block after its next
  ALIGN with bit 0 set, not exactly on this end's markers; Gen6 at DESKEW_DEPTH 3 was not run.
- ``shed_lost`` stops 300 ns after its first error, so it does not count the damaged flits.

Found in this round and not mended:

- A window can count with lanes from two ALIGN sets when the partner starts its training
  again less than DESKEW_DEPTH cycles after an ALIGN and some lanes' first ALIGN fell in a
  blind cycle (the unit probe: 668 of 4,000 trials, the same before and after the round).
- While the RX is aligned, a failed lane that finds ALIGN in the cycle in which a window
  opens is not taken by it (``arm`` leaves failed lanes out until the window is open), against
  the rule that every active lane can join a window, a failed one included. A scratch bench
  probe (Gen6, DESKEW_DEPTH 3, skews 0,1,2,0,2,1,1,1, a realign under partner flits)
  left lane 3 failed on two of four seeds, on the RTL before this round too. No committed run
  shows it.
- ``l0p_rx_lane`` clears ``retired`` on ``disarm``, so a read in the closing cycle of a
  window that does not count can lose a shed lane's note of its own MARK copy 1 (by reading
  the RTL; no run).
- Fault 1's return after DESKEW_DEPTH + 8 cycles is estimated to clear the framing's switch
  by about three cycles at the worst skew with the latest kept lane's own copy 1 unreadable;
  no run covers that case. A kept lane that loses both of its own MARK copies still counts the
  first flit at the new width at the old length (the third round mends this for copies one
  or two bits off the header).
- At DESKEW_DEPTH 6 with a partner that takes 124 or 126 cycles of electrical idle as a reset
  (``restart +lookalike=1 +idle_detect=124``), no link came up at x8 within 20 us, and with 130
  lanes 4 to 7 failed. The specification's partner takes 32 cycles, with which every run
  passes; this was not investigated further.

Layout of the second round (full-15, full-15b)
----------------------------------------------

Run full-15 is one ``make route`` from an empty build folder at 60754da (the RTL of the
second round, with the constraints and flow of 7c30fc7), then ``make -k -j2 signoff`` at
9a4a8ad, whose ECO stage runs each route attempt in a session of its own. Synthesis gave
60,798 cells (14,400 um2), against 61,198 for full-14.

======================  ==========================  ==========================
stage                   setup, SS (ps)              hold (ps)
======================  ==========================  ==========================
tree                    +1.6 (func_g6, func_g5)     -0.5 FF (func_g6)
global route            +0.2 (func_g6, func_g5)     +9.6 FF (scan_shift)
detailed route          +11.2 (func_g6, func_g5)    -21.2 SS and -16.6 FF (scan_shift),
                                                    -3.2 FF (func_g6, func_g5)
======================  ==========================  ==========================

Detailed routing took 50.6 minutes and ended with 0 violations, 468,598 um of wire and
723,692 vias. The ECO round added 23 hold cells, and its router routed the 46 changed nets
with 0 violations in two iterations (18.1 minutes), but the session then stopped::

    Error: eco_repair.tcl, 293 eco_repair: the design has unrouted nets

so the round was dropped. The repaired database had 47 signal nets without wires: the 46
and ``u_tx_path.u_replay.address[7]``. One repair session had put a hold buffer on that net,
which destroyed its wires, and a later session had taken the buffer out again, so its pins
were those of the snapshot and the comparison did not name it. Its guides were cleared
with the unchanged nets', and the router left it open. The route phase now also routes
every signal net with two or more terminals and no wire (45a3d49).

Run full-15b is ``make -k -j2 signoff`` at 45a3d49 in full-15's build folder, which redoes
the ECO stage from the routed database and then the final stage and sign-off::

    eco_repair: round 1, 23 cells added, 46 nets changed, 0 of them had wires
    eco_repair: 1 more nets without wires: u_tx_path.u_replay.address\[7\]
    eco_repair: detailed route attempt 1 took 17.0 min
    eco_repair: 0 routing violations, 0 on the 47 routed nets, 0 between other wires

After the round hold passed in every mode (+5.2 ps at FF, +23.2 ps at SS), but four ends in
func_g6 and func_g5 missed setup at SS by up to 61.2 ps, the worst at the chip enable of
replay macro 1 (``g_macro[1].u_sram.u_macro/ce_in``): the hold repair works one corner a
session and does not see the slow corner's setup. Round 2 repaired it by one threshold
swap, whose two nets the router rerouted with 0 violations in 10.0 minutes. The stage took
54.6 minutes; its measurement after round 2, the worst over the modes at each corner:

==========================  ==================  ==================
figure                      full-15 (routed)    full-15b (ECO)
==========================  ==================  ==================
ECO rounds                  1, dropped          2, both routed
setup, SS (ps)              +11.2               +11.2
hold, SS (ps)               -21.2 (scan_shift)  +23.2
hold, FF (ps)               -16.6 (scan_shift)  +5.2
hold ends under 5 ps, FF    37 (scan_shift)     0
==========================  ==================  ==================

Sign-off of full-15b, in the make run started at 45a3d49 (the checkout moved on to e5cb521
while it ran, a change of the view check alone), passed 28 checks, and ``checks: PASS`` (the gate-level
rate-change test on the final netlist, scan shift through 11,457 flops, reset simulation,
clock report, SLVT share, floorplan, mux runt)::

    SIGNOFF PASS twinberry_l0p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.2 ps at SS in func_g6 and func_g5, hold +5.2 ps at FF and +23.2 ps at SS in every
mode; 60,791 cells after synthesis, 66,124 placed, 4,577 of them hold cells (467.1 um2);
61.10 mW and 1.52% IR drop; lane skew 60.6 ps SS and 63.8 ps FF against 80; the PIPE RX
bound 283.7 ps against 290. Coverage (99.9% of lines, 99.4% of branches) and mutants (29
of 30, 19 of 20) ran the second bench with this round's runs in it. The hand-off views
of the final database pass all 32 view checks once the view check expects
``u_lane_reset_sync``'s first stage unconstrained in shift (e5cb521), a synchronizer that
the link-reset flag's repair added after the last views were built.

Third round of repairs
----------------------

Two more faults of the RTL at 3770886 were shown at the ports with legal input. Each is
mended at its cause, and each has a run in the second bench that fails on the RTL of
3770886 and passes on the repaired RTL.

==  ===========================  ===================================================  ======================================
#   bench run                    mend (unit: signal)                                  on the RTL of 3770886
==  ===========================  ===================================================  ======================================
1   ``follower +input=D``        ``l0p_rx_lane``: the flit follower reads a MARK or   lane 1 failed after the realign
                                 DF at a block boundary within two bits of the OS     (03026125)
                                 header (``follow_os``), so a lane whose own copies
                                 of the partner's MARK pair are damaged still takes
                                 the new flit length
2   ``mark_race``,               ``l0p_rx_path``: a MARK that more than half of the   x2 to x1 with copy 0 six cycles after
    ``mark_race +width=2``,      active lanes found within one bit of the header      the realign write: lane 1 failed
    ``mark_race +width=3``       (``took``, ``vote``) switches the RX while it is     (010260e4); x4 to x2: 030c60e9; x8 to
                                 not aligned or as a realign drops the alignment      x4, five cycles: 0ff0612e
                                 (``front_switch``, ``l0p_rx_destriper``); no
                                 window opens while the RX is not aligned until
                                 DESKEW_DEPTH + 8 cycles after the last MARK
                                 (``mark_settle``, ``l0p_rx_align``)
==  ===========================  ===================================================  ======================================

The failing lines are from a Verilator build of the bench of this round on the RTL of
3770886, and every run passes on the repaired RTL. Each run isolates its mend: with the
follower's change alone the three ``mark_race`` runs fail as above and ``follower +input=D``
passes, and with the vote alone ``follower +input=D`` fails as above and ``mark_race``
passes. With a local change of the design's default to DESKEW_DEPTH 6 and
``+deskew_depth=6``, not committed, ``follower +input=D`` fails on the RTL of 3770886 (lane 1
failed), the three ``mark_race`` runs fail with the same lines, and on the repaired RTL all
of them pass, as do ``follower +input=A``, ``+input=C`` and ``+input=E`` (lanes 1, 2 and 3).
``follower +input=E`` (the x4 variant) fails on the RTL of 3770886 only at DESKEW_DEPTH 6
(``0f02612a``, ``0f04612a``, ``0f08612a`` for lanes 1 to 3); at the default depth none of
the 81 skew sets of lanes 0 to 3 failed there, so it stands in the second bench as a guard.
``mark_race`` sweeps copy 0 from 0 to 32 lane cycles after the realign write begins; on the
RTL of 3770886 the offsets from 5 up failed, except a few at x4 and x8 where this end's
ALIGN reached the partner before its pair was due.

The rules that changed are stated in *Twinberry-L0P specification*, 'Training and
alignment' (the follower's reading of a damaged copy, and the wait after a MARK before a
window while the RX is not aligned) and 'Width change' (markers that the framing cannot
decide). The round adds 48 registers: a flag and the width of the last MARK in each lane
front and again in the vote.

Limits of the runs:

- Fault 2 was run at Gen6 only; at Gen5 the lanes take MARK by the sync header, which no
  run of this round drives.
- The wait after a MARK (``mark_settle``) has no run that fails without it. ``mark_race
  +train=1`` (x2 to x1, x4 to x2, x8 to x4) sends the partner's pair in training directly
  ahead of its first ALIGN, lane 0 earliest and every other lane DESKEW_DEPTH - 1 cycles
  late, once with copy 0 two header bits off on the shed lanes, and it passes with the wait
  removed as well as with it. By reading the RTL, the lanes' vote then decides at the latest
  in the cycle in which the window that lane 0's ALIGN opened closes, so the width narrows
  before that window's result marks any lane, with no cycle to spare; the wait keeps such a
  window from opening at all. The three runs stand in the second bench as guards of the
  vote.
- The mutants check left the vote's flags kept past DESKEW_DEPTH + 8 cycles (``resync``
  stuck at 0 in the clear of ``took``) as a survivor. ``stray_mark`` now catches it: at x8
  with the partner's traffic paused, one IDLE set carries MARK copy 1 to x4 on lanes 1 and 2
  only, 1,000 ns later another on lanes 3 to 5 only, then a realign; the RX must stay at x8.
  On the mutant it went to x4 (``ff0060eb``); x2 and a 100 ns gap fail the same way.

Found in this round and not mended:

- A lane whose own MARK copies are three or more bits off the header takes copy 0 as the
  first word of a flit (the follower's flit-start rule), so after a width decrease it still
  counts at the old length and can be failed by the next training. At the lane front such a
  word cannot be told from a flit's first word. Found by reasoning; no run.

Layout of the third round (full-16)
-----------------------------------

Run full-16 is one ``make final`` from an empty build folder at 232f542 (the RTL of the
third round, with the constraints and flow of 3770886), then ``make -k -j2 signoff`` in the
same checkout at 96c6d3b, whose final stage names the vote's registers as the RTL does
(below). Synthesis gave 61,976 cells (14,565 um2), against 60,798 for full-15; the round's
48 registers make 11,505 scan flops, against 11,457.

======================  ==========================  ==========================
stage                   setup, SS (ps)              hold (ps)
======================  ==========================  ==========================
tree                    +1.4 (func_g6, func_g5)     0.0 FF (every mode)
global route            +0.5 (func_g6, func_g5)     +8.9 FF (every mode)
detailed route          +15.0 (func_g6, func_g5)    -29.5 SS and -17.1 FF (scan_shift),
                                                    +3.1 FF (func_g6, func_g5)
======================  ==========================  ==========================

Detailed routing took 42.8 minutes and ended with 0 violations, 475,054 um of wire and
739,553 vias. The ECO stage took 72.9 minutes. Its first round added 21 hold cells and
routed them with 0 violations, after which hold passed in every mode (+4.8 ps FF) but
setup in func_g6 at SS fell to -46.8 ps (TNS -3,079.7 ps): the hold repair works one corner
a session. The second round repaired that with 72 threshold swaps, one resize and two hold
cells in scan_shift; its first route attempt left two M2 shorts on two of its 221 nets, and
the second attempt, with those two nets added, routed with 0 violations::

    eco_repair: detailed route attempt 2 took 15.4 min
    eco_repair: 0 routing violations, 0 on the 223 routed nets, 0 between other wires

==========================  ==================  ==================
figure                      full-16 (routed)    full-16 (ECO)
==========================  ==================  ==================
ECO rounds                  n/a                 2, both routed
setup, SS (ps)              +15.0               +2.7 (func_g6)
hold, SS (ps)               -29.5 (scan_shift)  +26.7
hold, FF (ps)               -17.1 (scan_shift)  +5.1 (scan_shift)
hold ends under 5 ps, FF    24 (scan_shift)     0
==========================  ==================  ==================

The first sign-off, in the make run at fbcf7ff, failed one check, ``rtl`` (3 of 6 items):
2,260 registers' next states and ``pipe_power_down[3]`` differed from the RTL. Its list of
points named ``u_rx_path.took_width[1][0]`` and ``[1][1]`` as differing and
``took_width[0][2]`` and ``[0][3]`` as found only in the final netlist. Synthesis had named
the 16 bits of that unpacked array by their flat index in groups of eight
(``took_width[INDEX / 8][INDEX % 8]``, lane 4's bit 0 as ``took_width[1][0]``), where the
RTL reads ``took_width[LANE][BIT]``, so the comparison paired the wrong registers and the
rest followed from them; ``equiv`` passed, and so did ``gatesim``, the bench on the final
netlist. The final stage now renames the 16 registers before it writes the database, and
writes a copy of the synthesized netlist with the same names (``1_2_yosys_named.v``), which
the sign-off configuration names as the synthesized netlist (96c6d3b). Synthesis itself
still names them by the flat index.

Sign-off of full-16, in the make run at 96c6d3b, passed 28 checks, and ``checks: PASS`` (the
gate-level rate-change test on the final netlist, scan shift through 11,505 flops, reset
simulation, clock report, SLVT share, floorplan, mux runt)::

    SIGNOFF PASS twinberry_l0p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +2.7 ps at SS in func_g6 (+15.0 in func_g5), hold +5.1 ps at FF and +26.7 ps at SS;
61,969 cells after synthesis, 67,146 placed, 4,495 of them hold cells (458.8 um2); 61.29 mW
and 2.59% IR drop on VSS, worst at hold cells near (204.5, 77.2) um (1.52% in full-15b; not
looked into); lane skew 43.6 ps SS and 49.1 ps FF against 80; the PIPE RX bound 279.4 ps
against 290. NAK to first replayed beat 6 cycles (7 at worst over the bench runs), flit in to
PIPE out 2 (3 at worst). Coverage (99.9% of lines, 99.4% of branches) and mutants (29 of
30, 19 of 20) ran the second bench with this round's runs in it; the vote mutant is no
longer among the survivors. The hand-off views of the final database, built at 96c6d3b,
pass all 32 view checks.

Fourth round of repairs
-----------------------

Two more faults of the RTL at 6e9cf1c were shown at the ports with legal input, both in
the wait after a MARK. The wait (``mark_wait`` in ``l0p_rx_path``) was loaded with
DESKEW_DEPTH + 8 whenever an active lane found a MARK and ran on after the RX had switched
on the markers. No window opened during it while the RX was not aligned, and while the RX
was aligned it did not hold windows at all. Both are mended in cdcbbf9, and each has a run
that fails on the RTL of 6e9cf1c and passes on the repaired RTL.

==  ==============================  ==============================================  ====================================
#   bench run                       mend (unit: signal)                             on the RTL of 6e9cf1c
==  ==============================  ==============================================  ====================================
1   ``widen_restart``,              ``l0p_rx_path``: the wait ends in the cycle in  DESKEW_DEPTH 6: no link at x2 within
    ``+width=2``, ``+width=3``      which the RX switches, and only a MARK to a     10 us, TX training for ever
    (``make bench-depth``,          width other than the RX's starts it             (030060e5); x2 to x4 0f0060ea; x4
    DESKEW_DEPTH 6)                 (``mark_other``)                                to x8 ff0060ef
2   ``mark_align``,                 ``l0p_rx_align``: no window opens while the     lanes 4 to 7 failed (0ff0612a); x4
    ``+width=2``, ``+width=1``      wait runs, aligned or not (``open_allowed``)    to x2 030c6125; x2 to x1 01026120
==  ==============================  ==============================================  ====================================

Fault 1 is a width increase in which both ends widen, the partner first. The RX switched
on the partner's markers and dropped its alignment, but the wait, counted from the latest
lane's copy 1, still ran when the partner's second training ALIGN reached the early lanes.
The window then opened on the late lanes alone within DESKEW_DEPTH - 1 cycles of a blind
cycle, so it was strict, lasted DESKEW_DEPTH cycles, and took on the early lanes the ALIGN
of the training that this end's markers had started again at the partner. ``widen_restart``
has lane 0 four cycles behind the others and writes ``WIDTH_CMD`` so that this end's pair
reaches the partner 15 to 32 lane cycles after the partner's first training ALIGN, one
offset a round, with a partner that starts its training again on those markers. On the RTL
of 6e9cf1c the offsets 18 to 25 (x1 to x2), 18 to 24 (x2 to x4) and 18 to 22 (x4 to x8)
fail at DESKEW_DEPTH 6, and 17 to 24, 17 to 21 and 17 to 21 at DESKEW_DEPTH 5; at
DESKEW_DEPTH 3 every offset passes, since the wait ends before any lane's second ALIGN.
The lanes that an increase adds can find their copies of the markers after the switch, so
a copy to the width that the RX already has does not start the wait again. ``widen_restart
+width=2 +late=1`` puts those lanes five and four cycles behind the others; it passes on
both RTLs and stands as a guard of that part.

Fault 2 is the partner's MARK pair of a width decrease sent in training as the two blocks
right ahead of an ALIGN, which then goes out on the kept lanes only. The aligned RX had
decoded an ALIGN of the training, so that ALIGN opened a window at the old width before the
framing decided the pair, and the window counted without the shed lanes and failed them.
``mark_align`` puts the pair ahead of the partner's second and then third ALIGN, after a
``LINK_CMD.realign`` write and after the partner's own realign, with lanes 1, 2 and 5 to 7
DESKEW_DEPTH - 1 cycles late, then repeats six ``mark_race`` offsets (35 to 40 lane
cycles). Every ALIGN round fails on the RTL of 6e9cf1c, at DESKEW_DEPTH 3 and 6; of the
offset rounds only 36 and 37 at x8 to x4 fail there.

Each run isolates its mend. With the aligned RX's wait taken out of ``open_allowed`` and the
end of the wait at the switch kept, the three ``mark_align`` runs fail as above. With the
wait while the RX is not aligned taken out, the 55 runs of both benches pass at the
default depth, and so do 19 runs at DESKEW_DEPTH 6 (``widen_restart``, ``mark_align``,
``mark_race``, ``stray_mark``, ``follower`` D and E, ``widen_idle``, ``shed_lost`` and
``restart``), so that part of the wait still has no run that fails without it.

The failing lines are from Verilator builds of this round's bench on the RTL of 6e9cf1c, at
DESKEW_DEPTH 3 (``mark_align``) and through ``scripts/bench_depth.sh`` at DESKEW_DEPTH 5 and 6
(``widen_restart``). On the repaired RTL, the 55 runs of both benches pass at the default
depth, and the nine runs of ``make bench-depth`` pass at DESKEW_DEPTH 6. The sign-off
bench cannot change the design's parameter, so ``widen_restart`` stands in the second bench
at the default depth, where it passes on both RTLs. The rules that changed are stated in
*Twinberry-L0P specification*, 'Training and alignment'. The round adds no register.

Limits of the runs:

- ``widen_restart`` has only shown the link kept down with the TX training. The other
  outcome, the RX aligned on two ALIGN sets and every later flit damaged, was not seen,
  so the run's flit check has not been seen to catch this fault.
- The partner model starts its training again on the design's markers of a width increase
  only where a run arms it (``widen_restart``, and ``align_pair +widen=1`` after its next
  ALIGN with bit 0 set).
- ``mark_align``'s offset rounds fail on the RTL of 6e9cf1c only at x8 to x4. The run stops
  at its first failing round, so the failures of the later rounds were found with
  ``+align``, ``+partner_realign`` and ``+offset``, one round at a time.
- With the simulator's default start values (no ``+verilator+seed``), ``align_pair
  +widen=1`` fails in its fourth round on both RTLs: the partner went up before the
  restart that the run schedules after its next ALIGN with bit 0 set, started a training
  with its RX aligned, and waited for an ALIGN that never came. The sign-off command runs
  it with seed 1, where it passes, and its gate-level runs from three random starts
  passed in full-16. The partner model's restart after its own link-up is not a legal
  partner's behaviour; the run was left as it is.
