Release 1.1
===========

Release 1.1 is the fifth full pass (run ``full-5``), built by one make run from an empty
build folder in a checkout where the lock check runs. Its RTL, constraints and flow up to
the routed database are those of 4e2a015. They carry three RTL changes after the freeze
(*Twinberry-L0P specification*, 'RTL freeze'): the RX lane front follows Gen6 flits and
finds no ALIGN inside one (6c697ca), the ``LINK_CMD`` toggles take their write as an XOR
term (9c056b0), and the forwarded TX clock's buffer is LVT (4e2a015). The ECO stage failed
twice (below), and the make run was resumed at 57392ef, whose ECO stage passes on the
routed database when a repair round cannot be routed. The testbench and sign-off
configuration are those of f582fe6 and later.

On the routed database, ``signoff run signoff/twinberry_l0p.toml -j 12 --record`` (the make
run's sign-off step) gave **SIGNOFF FAIL**: 27 checks pass and slack fails, on hold in
``scan_shift`` at seven scan inputs of the RX lane chains. Release 1.1 is therefore not
signed off, and the misses stand in ``signoff/pending``.

Commands
--------

==============================================================  ==========  ==================  ==================================
command                                                         started     time                verdict
==============================================================  ==========  ==================  ==================================
``make -k -j2 signoff`` at 4e2a015, checkout moved to f582fe6   01:01 UTC   1 h 30 min to the   flow to the routed database; the
before the ECO stage                                                        ECO stage, then     ECO stage stopped (DRT-1231 three
                                                                            1 h 3 min in it     times)
``make -k -j2 signoff`` resumed at f2db92d                      03:37 UTC   1 h 2 min           the ECO stage stopped again (411
                                                                                                routing violations)
``make -k -j2 signoff`` resumed at 57392ef, with the routed     04:46 UTC   35 min sign-off,    SIGNOFF FAIL, 27 passed,
database passed on as the ECO stage now does                                own checks beside   slack failed; own checks:
                                                                                                clock report failed
``signoff run ... --seed 2 --only mutants,gatesim,rtl -j 3``    04:50 UTC   18 min              PASS: gatesim 24 of 24, rtl,
                                                                                                mutants
``make -j3 views``, then ``make -k -j3 views-check``            04:50 UTC   4 min, then 4 min   views written; 9 of 23 checks
                                                                                                fail (the models)
==============================================================  ==========  ==================  ==================================

The resumed make runs reran only the stages whose inputs had changed: the ECO stage at
f2db92d, and at 57392ef only the final stage. Before the last resume the routed database
was copied to ``5_route.odb`` by hand and the ECO stage's record touched, which is what the
stage of 57392ef does when its repair round fails. ``make release`` was not run, because the
sign-off run already fails a check that binds at a release.

Flow
----

Synthesis took 1.5 minutes, the floorplan 1, placement 4.5, the clock tree 15 (its repair
passes 4.3), global routing 22 (its repair passes 14), and detailed routing 49 minutes on 8
threads, from 01:01 to 02:31 UTC.

=============================  ============  ============  ===================================
stage                          setup (ps)    hold (ps)     note
=============================  ============  ============  ===================================
clock tree, one corner a pass  +26.7 SS      +4.3 SS,      8,643 hold buffers in the first FF
                                             0.0 FF        pass (8,710 in the closure pass)
global route, one corner a     +5.0 SS       +24.3 SS,     0 overflow
pass                                         +8.7 FF
routed (extracted, one         +13.1 SS      -9.1 SS,      0 violations; 1 end at SS and 4 at
corner a session)                            -11.2 FF      FF miss, all shift paths into RX
                                                           lane flops (rx_lclk_scan)
=============================  ============  ============  ===================================

The clock report at the tree, on placement parasitics, failed the same three figures at SS
and two at FF as in the closure pass (the PIPE RX bound and the forwarded clocks' latest
arrival), which the routed report has passed in every earlier run.

ECO stage
---------

The first form of the stage (4e2a015) repaired one corner a round. Its first round, at the
slow corner, inserted two hold buffers, and the router then stopped ten minutes into each
attempt::

    [ERROR DRT-1231] Pin u_rx_path.u_egress.ring\[1\]\[193\]$_DFFE_PP_/SE does not have access point
    eco_repair: DRT-1231 on attempt 1, destroying the wires of net8423
    [ERROR DRT-1231] Pin u_tx_path.u_restriper.g_lane\[6\].u_lane.pipe_data\[49\]$_SDFF_PP1_/D does not have access point
    eco_repair: DRT-1231 on attempt 2, destroying the wires of _013109_
    [ERROR DRT-1231] Pin u_rx_path.u_destriper.data\[55\]$_DFF_P_/D does not have access point
    Error: eco_repair.tcl, 143 eco_repair: detailed routing failed on attempt 3 (DRT-1231)

Pin access itself had found an access point for every pin (``#stdCellPinNoAp = 0``). The
second form (f2db92d) repaired both corners in one session (686 cells added, 1,298 nets
changed), stopped on the same SE pin, destroyed every wire and routed again from the
global-routing guides. That route ended after 64 iterations with 411 violations (185
shorts, 135 end-of-line keep-out, 68 metal spacing, 17 end-of-line spacing, 6 cut), 42
minutes in. The route stage's own detailed routing of the same block had ended with 0.

Both forms stopped first on the SE pin of one RX
egress flop, whatever was inserted, so a new cell legalised next to that flop in both
rounds was one explanation that fitted. A trial of the stage of 57392ef with one site of
padding on each side of every new cell, on the same routed database and outside the make
run, stopped on the same pin five minutes into routing, so that explanation does not hold,
and the cause is not known. The stage of 57392ef runs the router once a round
and passes on the database from before a round that it cannot route, leaving the misses to
sign-off.

Sign-off
--------

The sign-off step ran on the database of the final stage from 04:50 UTC for 35 minutes:
27 checks pass, slack fails, and levels, faults, record, frozen, antenna and rebuilt do not
apply. The figures went to ``runs/signoff.csv``.

=================  ================  ================  ================  =======================
mode               setup SS (ps)     hold SS (ps)      hold FF (ps)      note
=================  ================  ================  ================  =======================
``func_g6``        +13.1             +11.7             +2.3              setup: TX ingress beat
                                                                         to a restriper lane's
                                                                         stage code
``func_g5``        +13.1             +11.7             +2.3              the same ends
``scan_shift``     +166.4            -27.0 (7 ends)    -15.2 (6 ends)    scan inputs of RX lanes
=================  ================  ================  ================  =======================

The worst functional hold end at FF is the write data of instruction macro 1
(``memory_write_data[22]`` to ``u_imem1``), which rests on the SRAMs' typical view. The
shift misses, from ``timing/scan_shift/SS/hold.rpt`` (ns)::

    0.2776 ^ u_link_ctrl.u_tx_monitor.gap_decayed[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    0.2776 v input external delay
    0.3164 v scan_in_buffer_10/Y (BUFx2_ASAP7_75t_L)
    0.3384 v u_rx_path.g_lane[5].u_lane.in_data[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.3485 ^ u_rx_path.g_lane[5].u_lane.in_data[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -0.0270   slack (VIOLATED)

Shift counts every scan input from scan_clk's mean arrival, here the clock pin of a TX
register at 277.6 ps, and the first flop of RX chain 10 is clocked at 348.5 ps. The flow
counts the RX chains' inputs from their lane copy less 25 ps, an offset taken from full-4's
means, and so saw -9.1 ps at SS and -11.2 ps at FF on the same end, which its ECO stage
would have mended by 14 and 16 ps. Even that would have left the end 13 ps short at SS.
The cause is the flow's reference, which should follow the one that sign-off computes; that
change needs a run from the clock tree and has not been made.

Sampled checks, second draw
---------------------------

``--seed 2 --only mutants,gatesim,rtl`` on the same database passes all three. Gatesim
passes 24 of 24, the ``df`` run from random start 8 among them, which delivered a corrupted
flit in release 1.0. Mutants pass, with 28 of 30 and 17 of 20 in control caught by the
design's own bench alone; the survivors in control are ``next_if_held[12]`` in the RX
egress, the lane 6 Gen5 sync-header compare and ``framed_word`` in the destriper's
``switch_pending``, none of them argued yet.

Own checks
----------

==================================  ==========================================================
check                               result
==================================  ==========================================================
floorplan, placed and final         pass; utilization 48.6% placed, 51.9% routed; 16 chains,
                                    11,393 flops, 558 to 806 a chain
SLVT share                          pass, 1.45% of 72,060 standard cells
scan shift                          pass, every chain flushed
four-state reset simulation         pass on the RTL and on the synthesized netlist
clock report                        fail: PIPE RX registers at 291.7 ps against the 290 ps
                                    bound at SS; every other figure passes, the TX flit-layer
                                    tree window at FF among them (37.7 to 57.5 ps, target 46)
gate-level rate-change test         pass: 20 switches, 100,451 pulses at
                                    each mux output, narrowest 0.500 ns
link-reset runt test                pass
==================================  ==========================================================

The clock report's failure stopped ``make checks`` before the last two tests, which were
then run by hand on the same database. ``make checks`` now runs every check and fails at
the end (d47e151).

Views
-----

``make views`` and ``make -k views-check`` on full-5's database: the LEF, GDS and the three
stand-alone SDCs pass their checks. The nine Liberty models fail theirs: setup and hold
agree with flat timing to 0.0 ps, and the latest output delay is 8.4, 8.8 and 9.0 ps early
at SS, TT and FF on ``fl_tx_clk``, with eight arcs beyond 2 ps in each model
(``fl_tx_clk``, ``fl_rx_clk``, ``pipe_rate``, ``fl_tx_ready``). The writer takes the net
from an output's driver to its pin as a capacitance (``scripts/views/README.rst``).

Hold buffers and area
---------------------

The final database has 10,597 hold buffers among 72,060 standard cells (14.7%), against
11,803 in the closure pass, and a routed utilization of 51.9%. None came from the ECO
stage.

What failed or went unchecked
-----------------------------

- Hold in ``scan_shift`` at seven RX scan inputs (above), and the clock report's PIPE RX
  bound by 1.7 ps.
- The ECO stage, which could not route its repairs in either form, nor with padding.
- ``make release`` was not run.
- The drc check ran on 73 of 364 windows; no other draw of them has been run.

