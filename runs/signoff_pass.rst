Full-8 sign-off
===============

Run ``full-8``: the flow of 637ea06 (RTL of 8ccfc5e, with the shift budgets counted from
the register nearest scan_clk's mean arrival, f128b02) from an empty build folder, then
``make -k signoff`` at f3831af on the same build folder (no stage was redone), in a
checkout where the lock check runs.

==================================  ===========  ===========  ================================
command                             started      time         verdict
==================================  ===========  ===========  ================================
``make -j2 final`` at 637ea06       11:25 UTC    103 min      flow to GDS; the ECO stage's
                                                              round stopped on DRT-1231 and
                                                              passed the routed database on
``make -k signoff`` at f3831af      14:27 UTC    40.5 min     **SIGNOFF PASS**, 28 checks
                                                              passed; ``checks: PASS``
CI dry run of 637ea06, clean clone  14:20 UTC    14 min 40 s  pass
==================================  ===========  ===========  ================================

Flow figures (the flow's own logs): clock tree setup +6.7 ps SS, hold 0.0 ps FF, 75,889
cells; global route setup +4.0 ps SS, hold +6.3 ps FF, 78,991 cells, 0 overflow; detailed
routing 44 min, 0 violations, 502,139 um, 796,183 vias; routed and extracted, setup +21.7
ps SS, hold -4.5 ps FF in the flow's merged view (3 shift ends into RX lane flops), which
sign-off's per-mode view passes.

Sign-off figures (``runs/signoff.csv``): setup slack +21.7 ps, hold slack +0.4 ps (worst
over every mode and corner), 61,845 cells after synthesis, 62.12 mW, 502,139 um of wire.
An earlier sign-off run of the same database at 637ea06 (not in a checkout where the lock
check runs) failed slack only because the three scan_shift hold rows in
``signoff/pending`` had nothing left failing under them; f3831af removes them.

Own checks: floorplan (placed 48.9%, routed 52.4%, 16 chains, 11,393 flops), SLVT share
1.43% of 74,315 standard cells, scan shift, four-state reset simulation, clock report,
gate-level rate-change test and link-reset runt test all pass.

Not run on this database: ``make release``, the ``--seed 2`` draw of the sampled checks,
and ``make views``/``views-check``. The ECO stage still cannot route a repair round
(DRT-1231).
