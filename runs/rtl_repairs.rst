Twinberry-L0P RTL repairs
=========================

Thirteen faults of the RTL at 7ff1c7d were shown at the ports with legal input: seven lose
or damage data or hang the link, six are smaller. Each is mended at its cause, and each but
the last (a comment in the constraints) has a bench run that fails on the RTL of 7ff1c7d
and passes on the repaired RTL. The rules that changed are stated in *Twinberry-L0P
specification*, in the sentences that held the old ones.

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

Found and not mended, since no fault asked for it: a Gen6 width decrease with copy 0 lost
and copy 1 unreadable on a shed lane (two lost markers) still stalls the lockstep read for
one cycle; after a retrain from a narrower width or the lane reset, the lane fronts do not
follow the partner's flits until the RX aligns, so a look-alike ALIGN there can still open a
window; and a Gen5 flit still on the lanes when the rate returns to Gen6 goes out with
``pipe_tx_start_block`` high in each of its remaining cycles, while the PHY is itself
switching.

Layout of the repaired RTL (full-13)
------------------------------------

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
``in_data[60]``); the own checks pass. The stage has no remedy yet for a short between two
pins of one cell that a new net reaches; moving or resizing the hold cell, or the
threshold swap that the stage leaves routed, are the candidates.
