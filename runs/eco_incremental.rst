Incremental ECO
===============

This record covers the ECO stage that routes only the nets its repair changes, the trials
on full-9's routed database that led to it, and run ``full-10``, which took full-9's routed
database through the new stage, the final stage and sign-off.

The stage before
----------------

The ECO stage of release 1.2 repaired the routed database under the flow's merged
constraints, destroyed the wires of every changed net and called ``detailed_route``. The
router never finished a round on this design:

=======  ===================================================  ====================================
run      round                                                end
=======  ===================================================  ====================================
full-4   every wire destroyed, 19 hold buffers                routed in 70 min; not measured after
full-5   changed nets' wires destroyed; then every wire       DRT-1231 three times, about 10 min in
         destroyed, routed from the guides                    each; then 411 violations left
full-8   7 hold buffers, 14 nets                              DRT-1231 after 22.3 min
full-9   the same 7 buffers                                   stopped by hand after 11.3 min
=======  ===================================================  ====================================

Trials on full-9's routed database
----------------------------------

All trials started from full-9's ``5_route_pre_eco.odb`` (outside the make run, build
folders of their own, 8 threads), with the stage's repair session or a reduced script.

========  ==========================================  ======  ==============  ==============  =====================================
trial     change                                      guides  after iter. 0   after iter. 1   end
========  ==========================================  ======  ==============  ==============  =====================================
d2        none; detailed_route alone                  716,440 not reached     not reached     stopped in iteration 0; track
                                                                                              assignment over the whole block
e1        7 hold buffers; guides of the 75,492        102     127             122             stopped in iteration 2, after two
          unchanged nets cleared                                                              DRT-1231 on untouched flops
r1        3 hold buffers (func_g6 constraints);       3,234   452             156             DRT-1231 in iteration 2 on the same
          134 neighbouring nets' wires destroyed                                              two pins
          too (pin or M1 to M3 guide within 1 um)
r2        as e1, router limited to three              102     127             122             DRT-1231 in iteration 2; the limit
          iterations                                                                          counts from 0, so it must be 1
========  ==========================================  ======  ==============  ==============  =====================================

Release 1.2's record said that no DRT-1231 came in trial e1. That was wrong: its router log
shows two, in the third iteration, shortly before the trial was stopped; that record now
says so.

The findings:

- The routed database keeps global-routing guides on 75,499 of 75,502 signal and clock
  nets, and the router routes again every net that has them. Clearing the guides of the
  unchanged nets leaves it 14 nets to route, but it still passes over the whole block in
  each iteration, about 15 minutes each on this machine.
- In every trial about 122 violations stood that did not depend on the change: 19 M1 and
  103 M2 metal spacing reports after iteration 1 with 7 buffers, and the same types and
  counts, within a few, with 3 buffers and with the neighbours rerouted. The five new
  violations of iteration 0 (one end-of-line, three end-of-line keep-out, one M4 short)
  were gone after iteration 1.
- From iteration 2 the router rips up wires of nets without guides around those reports
  and then stops with DRT-1231 on the D pins of two flops that no repair touched
  (``u_rx_path.g_lane[2].u_lane.u_fifo.entry[2][48]`` and
  ``u_tx_path.u_restriper.g_lane[6].u_lane.pipe_data[51]``), in e1, r1 and r2 alike.
- Routing the neighbours of the new cells again made the result worse, not better.

The router's report of full-10's round (below) names the sources of each of the 122: every
one involves a clock net, and every clock net named carries one of the tree's non-default
rules (``CTS_NDR_*``: 18 nm wide, 36 nm apart on M1 to M3, read from the final database).
103 are on M2, with gaps of 27 nm (85) and 18 nm (18), which the layer's own minimum
spacing of 18 nm in the kit's technology LEF allows and the rule's 36 nm does not; 19 are
on M1 beside clock-gate and mux output pins, whose gaps were not measured. So at least the
M2 reports are against the non-default rule, not the kit's own spacing. The route stage's
router ended with 0 violations on the same wires; why it reports them on reading the
database back was not found. Sign-off's drc check, which applies the kit's rules, passed
every window that it drew (73 of 364 a run); no window was aimed at the reports' places.

The stage now
-------------

``flow/eco.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_measure.tcl`` and
``flow/eco_violations.tcl`` (87fadee, b1fc9e7):

1. One session extracts the routed wires; then six sessions side by side time them in
   each of sign-off's modes (``func_g6``, ``func_g5``, ``scan_shift``, from their own
   constraints, read with the tree built) at the slow and the fast corner, one corner a
   session. The stage prints setup and hold per mode and corner, and the number of hold
   ends under the ECO margin of 5 ps.
2. A corner that misses in any mode is repaired in one round, under the flow's merged
   constraints, so that one round serves every mode; new and resized cells are legalized
   with the others locked.
3. The changed nets lose their wires, the incremental global route gives them guides, and
   every other net's guides are cleared (kept in the session, to give back to a net that a
   DRT-1231 names before a second attempt). The router runs two iterations.
4. The router's report is sorted: a violation whose sources name a routed net fails the
   round; the others are counted by type and layer and printed. ``tests/eco`` checks the
   sorting on reports of known content and on a broken and a missing one (``make test``).
5. The repaired database is extracted and timed again as in step 1, and those figures are
   the stage's result.

Run full-10
-----------

``make -k -j2 signoff`` at b1fc9e7 in the checkout of full-9, whose build folder held
full-9's databases. The inputs of every stage up to routing are the same by content, so
the make run started at the ECO stage and then redid the final stage; the stages before
the ECO stage are full-9's (run record *Release 1.2*). The lock check runs in this
checkout.

The stage's lines::

    eco: 1 session(s) of eco_measure.tcl took 1.1 min
    eco: 6 session(s) of eco_measure.tcl took 6.5 min
    eco: routed corner fast mode func_g6 setup_wns 248.9 setup_tns 0.0 hold_wns 0.4 hold_tns 0.0 hold_below_margin 3 slew 0 cap 0
    eco: routed corner fast mode scan_shift setup_wns 378.2 setup_tns 0.0 hold_wns 3.8 hold_tns 0.0 hold_below_margin 2 slew 0 cap 0
    eco: round 1, repair hold with corners fast loaded
    eco: eco_repair.tcl (fast) took 40.7 min
    eco: result corner fast mode func_g6 setup_wns 248.9 setup_tns 0.0 hold_wns 5.2 hold_tns 0.0 hold_below_margin 0 slew 0 cap 0
    eco: result corner fast mode scan_shift setup_wns 378.2 setup_tns 0.0 hold_wns 3.8 hold_tns 0.0 hold_below_margin 1 slew 0 cap 0
    eco: WARNING corner fast still needs hold after 1 round(s), left to sign-off
    eco: stage ended 2026-12-23 02:36:59 UTC, 54.2 min

and from the repair session::

    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco_repair: 7 cells added, 14 nets changed, 0 of them had wires
    eco_repair: guides kept on 14 of 14 nets to route, cleared on 75492 others
    eco_repair: detailed route attempt 1 took 38.1 min
    eco_repair: 122 routing violations, 0 on the 14 routed nets, 122 between other wires
    eco_repair:   between other wires: 103 Metal Spacing on M2
    eco_repair:   between other wires: 19 Metal Spacing on M1

=====================  ==============  ==============  ==============  ==============
mode and corner        setup before    setup after     hold before     hold after
                       (ps)            (ps)            (ps)            (ps)
=====================  ==============  ==============  ==============  ==============
func_g6, slow          +21.7           +21.7           +28.9           +28.9
func_g5, slow          +21.7           +21.7           +28.9           +28.9
scan_shift, slow       +152.2          +152.2          +28.5           +28.5
func_g6, fast          +248.9          +248.9          +0.4            +5.2
func_g5, fast          +417.9          +417.9          +0.4            +5.2
scan_shift, fast       +378.2          +378.2          +3.8            +3.8
=====================  ==============  ==============  ==============  ==============

The round inserted 7 hold buffers: the flow's merged constraints found 7 ends under the
margin at the fast corner (worst -4.5 ps, the three scan inputs into RX lane flops that the
shift mode passes, and the replay macro's address pins at +0.4 ps). The one end left under
the margin is ``apb_paddr[5]`` into ``u_sequencer.u_apb_regs.request_address[5]`` in
``scan_shift`` at +3.8 ps: a data port in shift, which the merged view times with another
budget, so the round did not see it, and a second round would have repeated the corners of
the first, which ends the loop. It passes, and sign-off judges it.

Stage time: 54.2 minutes, of which 40.7 the round (38.1 the router: 8.6 of reading and pin access and
two iterations of 14.6 and 14.7 minutes), 7.6 the first measurement and 5.8 the last.
Before, the stage destroyed every wire and routed the block for 70 minutes (full-4), or
stopped on DRT-1231 after 22.3 minutes with nothing routed (full-8). Nearly all of the
round's time is the router's passes over the whole block, not the 14 nets.

The final stage (metal fill, final report, GDS) took 7 minutes. The routed layout picture
of ``runs/routed.png`` is full-9's; the round changed 7 cells and 14 nets, too few to show.

Sign-off of full-10
-------------------

The make run's sign-off step, ``signoff run signoff/twinberry_l0p.toml -j 12 --record``,
ran from 02:44 to 03:46 UTC beside the own checks and passed all 28 checks that apply
(frozen, antenna, rebuilt, levels, faults and record do not): **SIGNOFF PASS**. The own
checks ended with ``checks: PASS``. ``runs/signoff.csv`` takes its figures.

=================  ================  ================  ================  ================
mode               setup SS (ps)     hold SS (ps)      hold TT (ps)      hold FF (ps)
=================  ================  ================  ================  ================
``func_g6``        +21.7             +28.9             +14.6             +5.2
``func_g5``        +21.7             +28.9             +14.6             +5.2
``scan_shift``     +146.4            +28.9             +14.6             +3.2
=================  ================  ================  ================  ================

Against full-9 only hold at FF moved (+0.4 ps in every mode before). The stage's own
figures agree with sign-off's to 0.1 ps in the functional modes; in ``scan_shift`` at FF
the stage read +3.8 ps and sign-off +3.2. Setup at SS, the other corners, 62.12 mW, the
1.43% SLVT share (1,061 of 74,322 standard cells) and the clock report are as in full-9
within 0.1 ps or 0.01 mW. Wire length is 502,152 um (502,139 before). The database holds
11,896 hold buffers (the ECO stage's 7 added to full-9's 11,889).

=====================================  ==========================================================
own check                              result
=====================================  ==========================================================
floorplan, placed and final            pass; 48.9% placed, 52.4% routed (not judged after
                                       placement)
SLVT share                             pass, 1.43%
scan shift, reset simulation           pass
clock report                           pass; RX flit-layer tree window at SS in func_g6 from
                                       52.7 to 101.6 ps around the 87 ps target
rate-change test on the final netlist  pass
link-reset runt test                   pass
=====================================  ==========================================================

Release bars
------------

``make release`` on full-10's database, started at 03:47 UTC once the sign-off run had
written ``runs/signoff.csv``, passed 29 checks with the release bars in 65 minutes (the
record check compares 19 items with that file); frozen, antenna, rebuilt, levels and
faults do not apply. full-10 is therefore release 1.3. A CI dry run of ecc6deb (clean
clone, empty HOME, beside the release run) passed in 39 min 44 s, the new ECO sorting test
among its steps.

Views of full-10
----------------

``make -j2 views`` rebuilt every view from full-10's routed database beside the sign-off
step, and ``make -k -j2 views-check`` checked them: the LEF, the GDS and the three
stand-alone SDCs pass; the nine Liberty models fail as in release 1.2 (latest output on
``fl_tx_clk`` 8.4, 8.8 and 9.0 ps early at SS, TT and FF; 9, 6 and 7 arcs beyond 2 ps).
The fix named in release 1.2, a buffer at each forwarded-clock pin, adds that buffer's
delay to the pin arrival. In full-10 the RX flit-layer tree window at SS ends 14.6 ps above
its target (101.6 against 87 ps). The kit's table gives the BUFx12f now used 23.3 ps
rising and 28.9 ps falling at SS for an 80 ps input edge and 5.8 fF (the edge at the pin is
77.7 ps today; ``report_dcalc`` on full-10's ``output1208`` reads the same table), so the
buffer would put the window's top 8 to 13 ps below the target (the top falls by the added
arrival over 1.05, as in *Twinberry-L0P clocking*), unless the targets were
derived again with it. It was not tried. The models were later written with their output
tables timed at each load, which passes every model's check without a change to the
layout (run record *Views of full-10 with timed output tables*).

What is open
------------

- The router's 122 reports between untouched wires: every one is on a clock net with the
  tree's 36 nm non-default spacing, and the 103 on M2 have gaps of 18 or 27 nm, within the
  kit's 18 nm; the 19 on M1 were not measured, and why the router reports them only on
  reading the database back was not found.
- The round's time is the router's passes over the whole block (two of about 15 minutes),
  not the 14 nets.
- One hold end stays under the stage's margin (``apb_paddr[5]`` in ``scan_shift`` at FF,
  +3.2 ps at sign-off), because the round repairs under the flow's merged constraints.
- The Liberty models' output mismatch, above (closed since by the run record *Views of
  full-10 with timed output tables*).
