Router reports on untouched clock wires
=======================================

In full-10's ECO round the detailed router reported 122 M1 and M2 spacing violations
between wires that the round had not routed, every one on a clock net with the tree's
non-default rule, although the route stage's router had ended with none on the same wires.
Run full-12 gave the same picture and showed the cause. This record counts its reports,
measures each against the kit's rules, names the cause and the change to the ECO round, and
lists which places sign-off's drc draws have covered.

Count on full-12
----------------

Full-12's routed database (route stage from an empty build folder at 4befaf3) went through
the ECO stage of 4befaf3. Its round added 5 hold cells, changed 10 nets and ran the router
for two iterations (``5_4_eco_drc_1_1.rpt``):

.. code-block:: text

   eco_repair: 126 routing violations, 2 on the 10 routed nets, 124 between other wires
   eco_repair:   between other wires: 111 Metal Spacing on M2
   eco_repair:   between other wires: 13 Metal Spacing on M1

The two on routed nets were M2 shorts, which failed the round (see below). The 124 others
are the reports of this record.

Measurement
-----------

``scripts/report/router_reports.sh`` (``scripts/README.rst``, 'Router reports against the
kit's rules') measured the 124 on the route stage's database ``5_route_pre_eco.odb``, on which
the reported wires lie unchanged, in 27 s:

.. code-block:: text

   router_reports:   M1, Metal Spacing: 11 with kit meets, NDR violates
   router_reports:   M1, Metal Spacing: 2 with kit not measured (one net's joined shapes), NDR -
   router_reports:   M2, Metal Spacing: 107 with kit meets, NDR violates
   router_reports:   M2, Metal Spacing: 4 with kit violates, NDR violates
   router_reports: 122 of 124 violations measured, 2 not measured (one net's joined shapes), in 22.6 s

=====  =====  ==========================================  =======  =================  ========
layer  count  pair                                        gap nm   kit rule (nm)      kit
=====  =====  ==========================================  =======  =================  ========
M2     87     clock wire or via to a supply rail          27.0     spacing 18         meets
M2     20     clock wire or via to a signal wire or via   18.0     spacing 18         meets
M2     4      clock via to a signal via or a cell's       31.6,    end-to-end 31,     see below
              obstruction, corner to corner               34.1     on the 26 nm axis
M1     11     clock pin or via to a rail, pin or          18.0 to  spacing 18         meets
              obstruction                                 19.7
M1     2      one clock net's own joined shapes           n/a      n/a                not
                                                                                      measured
=====  =====  ==========================================  =======  =================  ========

Every clock-net shape in the 122 measured pairs is a wire or via that the route stage wrote
without the non-default rule (the script's shape kind reads ``default``), and every one of
them is closer than the rule's 36 nm. The four M2 pairs meet diagonally with 26 nm along
one axis and 18 nm across it. The script applies the kit's end-to-end rule (31 nm) to them
without the rule's parallel-edge condition, which it does not evaluate, so its ``violates``
is stricter than the kit. The route stage's router, which applies the full rule, passed
them, and sign-off's drc check decides them where it draws them (below). The two M1 reports
name one clock net alone, at a clock buffer's output pin where the pin's bar and the net's
via pad touch, and were not measured.

Cause
-----

The route stage's router gives a non-default net's pin-access shapes the kit's default
spacing and writes them to the database without the rule. Read back in a new session, the
router takes the rule from the net and holds every shape of the net to the rule's spacing,
so it reports those shapes. This was shown on a small design (the flow's ``gcd`` example,
routed with the block's layers and clock buffer): the route stage ended with no violation,
the ECO-like reroute of one inserted buffer reported two M2 spacing violations between the
clock root net and the rails at 27 nm, and with the rule taken off the clock nets in that
session both were gone. That the route stage treats pin-access shapes this way on purpose
is an inference from the runs; the router's source was not read.

Change to the ECO round
-----------------------

The ECO round now takes the non-default rule off every net that it does not route while the
router runs, and puts it back before the database is written (``flow/eco_repair.tcl``). On
full-12's round this left 17 violations after the first iteration and 2 after the second,
both on routed nets, and none between other wires (126 and 124 before).

The two left are M2 shorts at the pins of an ``AND3x1`` whose input net gained a hold cell,
and whose whole wire the round therefore routes again. Rerouting the two other nets named by
the shorts, in a second attempt, left both. The round now also reroutes the nets of every cell
under such a short, and runs three router iterations (36b71bc). In run full-12b, that stage's
first round routed with 17, 2 and then 0 violations, none between other wires, in 17.4
minutes.

Drc draws
---------

Sign-off's drc check draws 73 of the die's 364 windows of 10 um a run. The 124 places against
the draws, by ``scripts/report/drc_windows.py --report``:

=====================================  ============  ============  ==========================
draws (cumulative)                     M1 places in  M2 places in  the six places judged
                                       a drawn       a drawn       'violates' or not
                                       window        window        measured
=====================================  ============  ============  ==========================
full-12a's sign-off (default draw)     4 of 13       36 of 111     none
and ``--seed 3``                       7 of 13       58 of 111     (215.4, 8.3) and
                                                                   (179.9, 6.2)
and ``--seed 4``                       7 of 13       67 of 111     the same two
=====================================  ============  ============  ==========================

Each draw passed its three items. The seed draws ran on full-12a's layout in a second work
tree at 36b71bc, with full-12a's GDS, database and netlist:

.. code-block:: text

   signoff run signoff/twinberry_l0p.toml --only drc --seed 3 -j 2 --out build/signoff/drc_seed3   # 1,250 s
   signoff run signoff/twinberry_l0p.toml --only drc --seed 4 -j 2 --out build/signoff/drc_seed4   # 1,228 s
   $PYTHON_EXE scripts/report/drc_windows.py --report UNTOUCHED.rpt FULL12A_SIGNOFF \
       build/signoff/drc_seed3 build/signoff/drc_seed4

``UNTOUCHED.rpt`` is the round's report without its two shorts. So one of the four diagonal
M2 pairs, at (215.4, 8.3) um, and one of the two places on one net's joined shapes, at
(179.9, 6.2) um, have been drawn by sign-off's deck without a marker; the other three M2 pairs
and the joined-shape place at (232.4, 8.1) um have not.

The six places lie in five windows: (215.4, 8.3), (232.4, 8.1), (124.1, 37.3) and
(123.6, 36.9), (179.9, 6.2), and (189.0, 6.1) um.

What is open
------------

- Three of the four diagonal M2 pairs, at (124.1, 37.3), (123.6, 36.9) and (189.0, 6.1) um,
  lie in windows that no draw has checked, and the script's end-of-line judgement leaves out
  the parallel-edge condition, so they are not decided.
- The two M1 reports on one net's joined shapes are not measured; the seed 3 draw checked
  the one at (179.9, 6.2) um without a marker, and no draw the one at (232.4, 8.1) um.
- The draws ran on full-12a's layout. Full-12b differs from it only in the round's cells and
  nets, not at these places.
