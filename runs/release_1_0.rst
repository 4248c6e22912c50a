Release 1.0
===========

Release 1.0 is the closure pass (``runs/closure_pass.rst``): commit 6b04c53, whose RTL,
constraints and flow are those of 50c2baf and whose ECO stage and view scripts are its own.
It was built from an empty build folder in a checkout where the lock check runs. The views
were written from its routed database, and the sign-off command ran on the same database
with the release bars.

Commands
--------

==============================================================  ==========  ==================  ============================
command                                                         started     time                verdict
==============================================================  ==========  ==================  ============================
``make -k -j2 signoff SIGNOFF_FLAGS="-j 11 --record            20:49 UTC   1 h 58 min to the   flow to GDS passed; the
--release"``                                                                final stage         sign-off step stopped at once
                                                                                                (below); own checks ran
``signoff run signoff/twinberry_l0p.toml -j 11 --record``       22:48 UTC   35 min              SIGNOFF PASS, 28 passed
``signoff run ... --seed 2 --only mutants,gatesim,rtl -j 3``    22:48 UTC   18 min              FAIL: gatesim 22 of 24,
                                                                                                mutants 25 of 30 (85% bar)
``make -j3 views``, then ``make -j3 views-check``,               22:48 UTC   4 min, then 4 min   views written; 9 of 23
with ``VIEWS_RESULTS`` set to the run's results folder                                          checks fail (below)
``signoff run signoff/twinberry_l0p.toml -j 12 --release``      23:30 UTC   33 min              SIGNOFF PASS, 29 passed
==============================================================  ==========  ==================  ============================

The sign-off command refuses ``--record`` together with ``--release`` (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``), so the
make run's sign-off step ended with exit 2 before checking anything. Make went on with the
own checks, and the recorded run and the release run were started by hand on the same
database. ``SIGNOFF_FLAGS`` now defaults to ``-j 12 --record``, and the release run is a
command of its own.

The release run applied the release bars with nothing open in ``signoff/pending`` and
passed every check, the record check among them: its 19 main figures lie within 2% of
those that the recorded run wrote. The coverage and mutant figures that bind at a release,
those of the design's own bench alone, are 99.9% lines, 99.4% branches, and 29 of 30 and
19 of 20 mutants.

The release is nevertheless not fit for hand-off. A second draw of the sampled checks on
the same database found a design fault in RX alignment, which corrupts a flit (gatesim,
``df`` from random start 8), and left 5 of 30 mutants uncaught; the four-state reset
simulation and the clock report fail among the own checks; and the Liberty views fail
their comparison (below). ``runs/closure_pass.rst`` gives each with its cause.

Views
-----

``make views`` wrote every view into ``build/views/`` in 3 min 55 s at three jobs.

==============================  ====================================================================
view                            content
==============================  ====================================================================
``twinberry_l0p.gds``           the merged layout; each SRAM is its LEF outline on layer 100/0
``twinberry_l0p.lef``           outline, 2,298 signal pins (M4 west, M5 north and south), VDD and
                                VSS on M9, obstructions with the 1,341 reserved M7 tracks open
``lib/*.lib``                   a timing model for each mode at SS, TT and FF, each written in a
                                session that loads its corner alone
``twinberry_l0p.v``             the final netlist with its scan chains and clock trees
``twinberry_l0p.spef``          the extracted parasitics (the kit's rules define one corner)
``sdc/*.sdc``                   one stand-alone constraint file a mode, with reference pins and
                                arrival offsets written as values (SS)
==============================  ====================================================================

``make views-check`` read each view back:

- LEF: outline 257.472 x 130.68 um as the die; 2,298 pins equal the netlist's ports by
  name and direction (north 1,050, south 1,124, west 124); supply shapes on M9 only; none
  of the 1,341 reserved M7 tracks obstructed. Pass.
- GDS: die area and extent equal to the die; 2,298 pin labels equal to the ports; each
  SRAM placed as its outline only; no M7 shape on a reserved track. Pass.
- SDC, each mode with the final netlist and SPEF: no ``source`` command, no warning while
  reading, and no unconstrained endpoint beyond the expected ones (the reset ports, the
  forwarded clocks, the reset synchronizers' first stages, ``cfg_sent`` in shift). Pass in
  all three modes.
- Liberty, each mode and corner against flat timing of the routed netlist under the same
  constraints (6,858 arcs each): input setup and hold agree within 0.0 ps without derates,
  but the latest output delay is up to 21.5 ps early at SS (14.6 TT, 11.8 FF), on 985 of
  2,178 ``pclk`` arcs at SS. ``write_timing_model`` builds each output's table from its
  driving cell at the pin's load and leaves out the wire from that cell to the pin. Fail
  in all nine. The models carry no derates either, so against derated flat timing they
  are optimistic by up to 42.7 ps in setup and hold at SS. Arcs whose worst path passes
  an SRAM rest on its typical view at SS and FF and are marked as estimates.

======================  ================  ================  ==================  ==================
mode, corner            setup, no derate  hold, no derate   latest output       earliest output
                        (ps optimistic)   (ps optimistic)   (ps optimistic)     (shown, not judged)
======================  ================  ================  ==================  ==================
func_g6 SS              0.0               0.0               21.5                76.1
func_g6 TT              0.0               0.0               14.6                50.5
func_g6 FF              0.0               0.0               11.8                36.5
func_g5 SS              0.0               0.0               21.5                75.3
func_g5 TT              0.0               0.0               14.6                49.9
func_g5 FF              0.0               0.0               11.8                35.8
scan_shift SS           0.0               0.0               21.5                35.4
scan_shift TT           0.0               0.0               14.6                24.7
scan_shift FF           0.0               0.0               11.8                19.1
======================  ================  ================  ==================  ==================

Rate-change test on the final netlist
-------------------------------------

``scripts/gate_rate.sh`` on the final netlist (``6_final.v`` written from the routed
database, 174,825 kit cells, zero delay), 107 seconds: ten switches each way between
Gen6 and Gen5 under flit traffic, one of them at x1 inside an x8 to x1 to x8 width change
with replays pending, 11 NAKs merged during a freeze and 20 PHY status pulses. Each mux
output and each forwarded clock gave 100,451 pulses and stopped 20 times, with the
narrowest pulse 0.500 ns high and 0.500 ns low and none under 500 ps. The design accepted
17,628 flits and the partner received all of them in order (245 copies from 15 replays),
and the partner's 18,986 flits reached ``fl_rx`` in order with no copy. Pass. It runs in
``make checks``.

Own checks
----------

``make checks`` ran the floorplan checks (19 of 19 placed, 18 of 18 final), the SLVT share
and the scan shift (pass), and stopped at the four-state reset simulation, which fails on
the synthesized netlist (``runs/closure_pass.rst``). The clock report, the rate-change
test and the link-reset runt test were then run by hand on the same database: the clock
report fails on one figure (0.2 ps), the other two pass.
