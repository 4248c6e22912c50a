Release 1.2
===========

Release 1.2 is the ninth full pass (run ``full-9``). One ``make -k -j2 signoff`` started at
2a28b8c from an empty build folder, in a checkout where the lock check runs, and built the
block to GDS. Its RTL, constraints and flow are those of full-8 (flow of 637ea06, RTL of
8ccfc5e), and every stage gave the same figures as full-8, down to the routed wire length
and via count. While detailed routing ran, the checkout moved to b6f37fc, which changes
only the testbench, the bench list of ``design.json`` and the testbench notes (below). The
make run's sign-off step and own checks therefore read the bench of b6f37fc. No flow input
differs between the two commits, so no stage was redone.

Commands
--------

=================================================  ==========  ==================  ======================================
command                                            started     time                verdict
=================================================  ==========  ==================  ======================================
``make -k -j2 signoff`` at 2a28b8c, checkout at    16:19 UTC   3 h 23 min to GDS,  flow to GDS; **SIGNOFF PASS**,
b6f37fc from 18:54                                             then 65 min of      28 checks; ``checks: PASS``
                                                               sign-off and own
                                                               checks
``make -j2 views``, then                           19:46 UTC   12 min, then        views written; 9 of 23 checks fail
``make -k -j2 views-check``                                    12 min              (the models, below)
``signoff run ... --seed 2``                       20:21 UTC   29 min              PASS: gatesim 24 of 24, rtl, mutants
``--only mutants,gatesim,rtl -j 3``
``make release``                                   20:48 UTC   67 min              **SIGNOFF PASS**, 29 checks with the
                                                                                   release bars
CI dry run of 1d1f736, clean clone, empty HOME     20:57 UTC   33 min 32 s         pass (beside the release run)
=================================================  ==========  ==================  ======================================

The machine of this run was slower than that of full-8: detailed routing took 93 minutes
against 44, for the same result.

Flow
----

Synthesis took 4 minutes, the floorplan 2, placement 9, the clock tree and its repair
passes 28, global routing with its repair passes 46, and detailed routing 93 minutes on 8
threads.

=============================  ============  ============  ===================================
stage                          setup (ps)    hold (ps)     note
=============================  ============  ============  ===================================
clock tree, one corner a pass  +6.7 SS       +4.4 SS,      75,889 cells, 8,802 hold buffers in
                                             0.0 FF        the first FF pass
global route, one corner a     +4.0 SS       +6.3 FF       78,991 cells, 0 overflow
pass
routed (extracted, one         +21.7 SS      +25.7 SS,     0 violations, 502,139 um, 796,183
corner a session)                            -4.5 FF       vias
=============================  ============  ============  ===================================

The routed figures are the ECO stage's own measurement with the flow's constraints, which
time shift and function in one view. Its three failing ends at FF are scan inputs into RX
lane flops, which sign-off's ``scan_shift`` mode passes (+0.4 ps worst hold, below).

ECO stage
---------

The stage measured the routed database, found hold at FF under its 5 ps margin, and
started one repair round: ``repair_timing -hold`` inserted 7 hold buffers (14 nets
changed), and the router began its pin access. The same round on the same database in
full-8 stopped on DRT-1231 after 22.3 minutes, and the router's run time on this machine was
about twice that of full-8. The round's session was therefore stopped by hand after 11.3
minutes, during pin access, and the stage passed the routed database on, as it does when
a round fails::

    eco: WARNING eco: eco_repair.tcl (fast) failed after 11.3 min, see 5_4_eco_repair_1.log: child killed: software termination signal
    eco: WARNING round 1 failed, so the database before it passes on
    eco: WARNING corner fast still needs hold after 1 round(s), left to sign-off
    eco: stage ended 2026-12-22 19:36:30 UTC, 14.0 min

The database that sign-off read is therefore the route stage's own, as in full-8.

Two trials on full-9's routed database, outside the make run and after the release, went
after the cause. Each stored net of the routed database keeps its global-routing guides
(75,499 of 75,502 signal and clock nets). ``detailed_route`` on the database with no change
at all read all 716,440 guides, ran track assignment over the whole block and began to
route every net again, so the router does not treat a routed net as done while it has
guides. That is also why the repair round took as long as a full route and stopped on
pins of nets that the repair never touched. The second trial ran the stage's repair
session (``flow/eco_repair.tcl``, fast corner, the same 7 buffers and 14 nets) with the
guides of every unchanged net cleared after the incremental global route::

    eco_repair: 7 cells added, 14 nets changed, 0 of them had wires
    eco_repair: guides cleared on 75492 unchanged nets
    [INFO DRT-0157] Number of guides:     102
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0199]   Number of violations = 122.

No DRT-1231 came in those two iterations (the log shows two in the third, shortly before
the trial was stopped; this sentence said none came until run record *Incremental ECO*
found them), but the violations did not fall: 19 M1 and 103 M2 spacing violations
stood after both of the first two iterations, of 14.5 and 15 minutes each, because the
router still sweeps the whole die. The trial was stopped there. Where the violations lie
was not read, since the router writes its report only at the end. The change was not
committed, because a stage that routes this way would spend many such iterations before
it failed.

Sign-off
--------

The sign-off step, ``signoff run signoff/twinberry_l0p.toml -j 12 --record``, ran from
19:42 to 20:47 UTC beside the own checks and passed all 28 checks that apply (frozen,
antenna, rebuilt, levels, faults and record do not). The figures that it wrote to
``runs/signoff.csv`` are full-8's to the last digit, so the file is unchanged.

=================  ================  ================  ================  ================
mode               setup SS (ps)     hold SS (ps)      hold TT (ps)      hold FF (ps)
=================  ================  ================  ================  ================
``func_g6``        +21.7             +28.9             +14.6             +0.4
``func_g5``        +21.7             +28.9             +14.6             +0.4
``scan_shift``     +146.4            +28.9             +14.6             +0.4
=================  ================  ================  ================  ================

The worst hold end, the same in every mode at FF, is an address pin of replay macro 0,
whose clock comes through the macro's own buffer. It rests on the SRAM's typical view, so
it is an estimate. From ``timing/func_g6/FF/hold.rpt`` (ns)::

    0.2353 ^ _109094_/Y (AO21x2_ASAP7_75t_L)
    0.2436 ^ u_tx_path.u_replay.g_macro[0].u_sram.u_macro/addr_in[7] (fakeram_256x128)
    0.1930 ^ u_tx_path.u_replay.g_macro_0_.u_sram.u_macro_clkbuf/Y (BUFx12f_ASAP7_75t_SL)
    0.1963 ^ u_tx_path.u_replay.g_macro[0].u_sram.u_macro/clk (fakeram_256x128)
    0.0500    0.2432   library hold time
    0.0004   slack (MET)

Other figures of the run: 61,845 cells after synthesis, 74,315 placed standard cells,
62.12 mW on the workload (28.52 mW of it the macros' stated power), 1.63% static drop on
VDD and 1.75% on VSS, 502,139 um of wire. Coverage by the bench of ``design.json`` alone is
99.9% of lines and 99.4% of branches. The mutant draw catches 28 of 30 (93.3%) and 19 of
20 in control (95.0%) by that bench alone; the survivors are the OS strobe, ALU and
partner-reset detector mutants, each argued in ``tb/README.rst``. Gatesim passes 24 of 24
with the new ``df +scan_clk`` run.

Release bars
------------

``make release`` (``signoff run signoff/twinberry_l0p.toml -j 12 --release``) on the same
database applied the release bars with nothing in ``signoff/pending`` and passed 29
checks, the record check among them: its 17 recorded figures agree with
``runs/signoff.csv``. Frozen, antenna, rebuilt, levels and faults do not apply. The
coverage and mutant figures that bind at a release are those of the bench of
``design.json`` alone: 99.9% of lines, 99.4% of branches, 28 of 30 mutants and 19 of 20
in control.

Sampled checks, second draw
---------------------------

``signoff run signoff/twinberry_l0p.toml --seed 2 --only mutants,gatesim,rtl -j 3`` on the
same database passes all three. Gatesim passes 24 of 24 runs. The mutant draw catches 30
of 30 (100%) and 19 of 20 in control (95.0%) by the bench of ``design.json`` alone, where
release 1.1's draw caught 28 of 30 and 17 of 20 that way. The survivor is ``framed_word``
inverted in the destriper's ``switch_pending``, argued in ``tb/README.rst``. The rtl check
compares 16 of 36,277 points over 20,000 random cycles rather than by proof, as in the
first draw.

Testbench changes in this run
-----------------------------

b6f37fc and the three commits before it add bench steps for the control survivors of the
``--seed 2`` mutant draw: egress fills at x1 in ``g6_x1`` and Gen5 sync header errors at
the edge of the majority rule in ``gen5``. ``df`` now ends with the ``first_flit`` run and
toggles ``scan_clk`` (``+test=df +scan_clk``), so that the release bench catches the scan
clock and RX lane front mutants that only the extra bench caught before. ``tb/README.rst``
argues the remaining survivors. Before the merge, ``gatesim`` ran on the synthesized
netlist of this run with the new bench and passed every run from all four starts.

Views
-----

``make views`` wrote every view in 12 minutes at two jobs, and ``make -k views-check``
checked them in 12 minutes. The LEF, the GDS and the three stand-alone SDCs pass their
checks. The nine Liberty models fail theirs, as in release 1.1: setup and hold agree with
flat timing to within 0.1 ps, and the latest output delay is early on the outputs whose
drivers stand far from their pins.

==============  ======================================  ======================================
mode            latest output, model against flat       arcs beyond 2 ps (SS, TT, FF)
                (SS, TT, FF)
==============  ======================================  ======================================
``func_g6``     8.4, 8.8, 9.0 ps early (``fl_tx_clk``)  9, 6, 7
``func_g5``     8.4, 8.8, 9.0 ps early (``fl_tx_clk``)  9, 6, 7
``scan_shift``  8.4, 8.8, 9.0 ps early (``fl_tx_clk``)  9, 6, 7
==============  ======================================  ======================================

The arcs beyond 2 ps are those of ``fl_tx_clk``, ``fl_rx_clk``, ``pipe_rate`` and
``fl_tx_ready``. From ``build/views/check/model-func_g6-slow``::

    output_max pclk_g6    2178     0     8       8.4 ps ! fl_tx_clk (fall)                  31.1 ps   fl_rx_valid (rise)
    beyond 2.0 ps: output_max pclk_g6 fl_tx_clk (fall clock, fall data) 8.4 ps
    beyond 2.0 ps: output_max pclk_g6 fl_rx_clk (fall clock, fall data) 8.0 ps
    beyond 2.0 ps: output_max pclk_g6 pipe_rate (rise clock, rise data) 4.1 ps
    beyond 2.0 ps: output_max pclk_g6 fl_tx_ready (rise clock, rise data) 2.3 ps

The cause is the model writer, which takes the net from an output's driver to its pin as a
capacitance alone (``scripts/views/README.rst``). The forwarded clocks' output buffers
stand beside their muxes at the south edge, about 128 um from their north pins. Moving
them to the pins is a floorplan change that needs a new run and has not been made.

Own checks
----------

==================================  ==========================================================
check                               result
==================================  ==========================================================
floorplan, placed and final         pass; utilization 48.9% placed, 52.4% routed (not judged
                                    after placement); 16 chains, 11,393 flops, 558 to 806 a
                                    chain; 1,341 M7 tracks reserved, none open
SLVT share                          pass, 1.43% of 74,315 standard cells (1,061 SLVT)
scan shift                          pass, every chain flushed
four-state reset simulation         pass on the RTL and on the synthesized netlist
clock report (final, SS and FF)     pass, every figure; lane skew 47.2 ps SS and 51.0 ps FF,
                                    insertion up to 300.5 ps SS, PIPE RX registers at 283.6
                                    ps against the 290 ps bound
gate-level rate-change test         pass: 20 switches, 100,451 pulses at each mux output and
                                    forwarded clock, narrowest 0.500 ns high and low; 17,628
                                    design and 18,986 partner flits in order
link-reset runt test                pass
==================================  ==========================================================

The final database has 11,889 hold buffers among 74,315 standard cells (16.0%): 8,802 from
the tree stage's first fast-corner pass, 3,083 from the global-route passes and 4 from the
tree's later pass. None came from the ECO stage.

What failed or went unchecked
-----------------------------

- The nine Liberty models fail their comparison with flat timing (above).
- The ECO stage's repair round was stopped by hand. Its routing remains open: the router
  routes every net that keeps its guides, and with the guides of unchanged nets cleared it
  left 122 spacing violations after two iterations (trial above).
- The drc check draws its windows; only this run's draw was run on this database.
