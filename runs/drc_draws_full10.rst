More drc draws on full-10
=========================

Run record of six more draws of sign-off's sampled drc check on full-10's routed
database (release 1.3). The check runs the flow's KLayout deck on 73 of the die's 364
windows of 10 um. A run draws them by its seed, and the sign-off and release runs of
full-10 both used the default draw. Sign-off's drc verdict is the check; the window count
below is a tally for the records.

Commands
--------

In full-10's checkout, on 2026-12-23:

.. code-block:: text

   signoff run signoff/twinberry_l0p.toml --only drc --seed 3 -j 4 --out build/signoff/drc_seed3   # 06:36 to 07:04
   signoff run signoff/twinberry_l0p.toml --only drc --seed 4 -j 4 --out build/signoff/drc_seed4   # 07:12 to 07:33
   signoff run signoff/twinberry_l0p.toml --only drc --seed 5 -j 4 --out build/signoff/drc_seed5   # 07:12 to 07:34
   signoff run signoff/twinberry_l0p.toml --only drc --seed 6 -j 4 --out build/signoff/drc_seed6   # 07:45 to 08:11
   signoff run signoff/twinberry_l0p.toml --only drc --seed 7 -j 4 --out build/signoff/drc_seed7   # 07:45 to 08:11
   signoff run signoff/twinberry_l0p.toml --only drc --seed 8 -j 4 --out build/signoff/drc_seed8   # 07:45 to 08:12
   $PYTHON_EXE scripts/report/drc_windows.py --report build/flow/reports/asap7/twinberry_l0p/base/5_4_eco_drc_1_1.rpt \
       build/signoff/twinberry_l0p build/signoff/drc_seed3 build/signoff/drc_seed4 build/signoff/drc_seed5 \
       build/signoff/drc_seed6 build/signoff/drc_seed7 build/signoff/drc_seed8

Results
-------

=========  =======  ===========  =======================================  ===========================
draw       verdict  time         stock markers (15 rules, not judged)     windows not drawn before
=========  =======  ===========  =======================================  ===========================
sign-off   pass     2,134 s      28,002 (``drc_stock_markers``)           73
seed 3     pass     1,686 s      26,622                                   43
seed 4     pass     1,285 s      26,433                                   34
seed 5     pass     1,313 s      26,820                                   27
seed 6     pass     1,544 s      25,897 (17 rules)                        24
seed 7     pass     1,546 s      26,767                                   13
seed 8     pass     1,617 s      27,513                                   3
=========  =======  ===========  =======================================  ===========================

Each draw passed its 3 items, with the SRAMs taken as their LEF pins. The seven draws
cover 217 distinct windows of the 364, by ``drc_windows.py``, which takes a window's extent
from its cuts and tells windows apart by its centre; the last draw added 3 windows, the
first four 177. How the check picks its windows was not read.

The router's 122 reports after the ECO round
--------------------------------------------

The ECO round's router reported 103 M2 and 19 M1 spacing violations between wires that it
had not routed (run record *Incremental ECO*). The deck judges every M2 spacing rule
(``M2.S.1`` to ``M2.S.6``) and, on M1, ``M1.S.1`` and ``M1.S.3``; ``M1.S.2``, ``M1.S.4-5``
and ``M1.S.6`` are among the rules that stock blocks break, which sign-off does not judge.
96 of the 103 M2 places and 17 of the 19 M1 places lie in windows that one of the seven
draws checked without a marker in a judged rule (35 and 4 in the sign-off draw alone, 80
and 11 in the first four draws). The other 7 M2 and 2 M1 places lie in windows that no draw
has checked.

What is open
------------

- 147 of the 364 windows have been drawn by no run of full-10.
- The places of 7 M2 and 2 M1 router reports lie in those windows.
