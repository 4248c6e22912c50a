Runs
====

Every run that decided something, newest last. Timing is at SS in func_g6 with 5% OCV
and 3% setup uncertainty; before the clock tree it uses ideal clocks and placement
parasitics. Area is standard cells with taps plus macros. A record of each run follows
the table.

==========  ======================  =========  ========  ========  =========  ========  =====  ===========  ==============================
run         stage reached           RTL        WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)   record
==========  ======================  =========  ========  ========  =========  ========  =====  ===========  ==============================
synth-d3-6  synthesis, 4 depths     52121d5+   n/a       n/a       n/a        n/a       n/a    14,356 to    synth_deskew_depth.rst
                                                                                               15,477
place-v2    global placement        3418e39    -63.1     -1,377    -18.0      n/a       n/a    15,800       placement_first.rst
place-v3    global placement        3418e39+   -51.1     -213      -17.2      n/a       n/a    15,800       placement_first.rst
place-v5    detailed placement      52121d5+   +28.0     0         -18.1      n/a       n/a    15,812       placement_first.rst
ci-715be5b  detailed placement      715be5b    -53.5     -167      -18.1      n/a       n/a    15,782       placement_first.rst
cts-1       global route            3418e39+   -76.7     -2,673    -265.6     0         n/a    +3.5%        cts_first_pass.rst
full-1      detailed route, GDS     f02e13f+   +116.9    0         -23.9      0         0      17,363       full_pass_first.rst
ci-78837c4  detailed placement      78837c4    -10.5     n/a       n/a        n/a       n/a    15,503       full_pass_first.rst
full-2      global route            cc008c6    +4.5      0         +10.2      0         n/a    n/a          full_pass_first.rst
full-3      detailed route, GDS,    5005373    +27.1     0         +1.9       0         0      16,747       full_pass_second.rst
            sign-off
full-3b     ECO and GDS again,      5005373    +27.1     0         +1.9       0         0      16,747       full_pass_second.rst
            layout checks
full-4      ECO re-route, GDS,      5005373    +18.5     0         -140.6     0         0      17,039       full_pass_third.rst
            sign-off
probe-1     global route, one       5005373    -104.2    -104      +10.0      0         n/a    n/a          closure_pass.rst
            corner a pass
probe-2     clock tree              5005373    +2.3      0         +0.0       n/a       n/a    n/a          closure_pass.rst
closure     ECO, GDS, sign-off,     8c14ffb    +32.1     0         +1.7       0         0      16,601       closure_pass.rst
            release bars
full-5      routed; ECO stopped     9c056b0    +13.1     0         -11.2      0         0      n/a          release_1_1.rst
            (DRT-1231)
full-5b     GDS, sign-off (ECO      9c056b0    +13.1     0         -27.0      0         0      16,590       release_1_1.rst
            passed over)
full-8      GDS, sign-off (ECO      8ccfc5e    +21.7     0         +0.4       0         0      16,640       signoff_pass.rst
            passed over)
full-9      GDS, sign-off,          8ccfc5e    +21.7     0         +0.4       0         0      16,640       release_1_2.rst
            release bars, views
full-10     ECO round routed, GDS,  8ccfc5e    +21.7     0         +3.2       0         0      16,641       eco_incremental.rst
            sign-off, release
            bars, views
full-11     global route            8ccfc5e    +0.1      0         +3.3       0         n/a    n/a          hold_recovery.rst
full-11b    global route            8ccfc5e    +0.1      0         +3.3       0         n/a    n/a          hold_recovery.rst
full-12a    routed, ECO round       8ccfc5e    +25.0     0         -0.8       0         0      16,233       eco_router_reports.rst
            dropped, GDS, sign-off
full-12b    ECO round routed, GDS,  8ccfc5e    -0.7      -1        +4.9       0         0      16,233       hold_recovery.rst
            sign-off
full-13     routed, ECO round       f90e2a4    +14.1     0         -0.7       0         0      16,153       rtl_repairs.rst
            dropped, GDS, sign-off
full-13b    ECO round routed, GDS,  f90e2a4    +14.1     0         +5.1       0         0      16,155       rtl_repairs.rst
            sign-off PASS
full-14     routed, ECO round       ae2c872    +14.4     0         -14.6      0         0      16,174       rtl_repairs.rst
            dropped, GDS, sign-off
full-14b    ECO round routed        ae2c872    +14.4     0         +5.1       0         0      n/a          rtl_repairs.rst
full-15     routed, ECO round       60754da    +11.2     0         -21.2      0         0      n/a          rtl_repairs.rst
            dropped
full-15b    2 ECO rounds routed,    60754da    +11.2     0         +5.2       0         0      16,139       rtl_repairs.rst
            GDS, sign-off PASS
full-16     2 ECO rounds routed,    232f542    +2.7      0         +5.1       0         0      16,269       rtl_repairs.rst
            GDS, sign-off PASS
full-17     1 ECO round routed,     cdcbbf9    +12.2     0         +5.0       0         0      16,375       rtl_repairs.rst
            GDS, sign-off PASS
full-18     1 ECO round routed,     e533e69    +12.2     0         +5.0       0         0      16,375       runs.rst
            GDS, sign-off PASS
full-19     1 ECO round routed,     5c7d362    +11.1     0         +5.1       0         0      16,306       rtl_repairs.rst
            GDS, sign-off PASS
==========  ======================  =========  ========  ========  =========  ========  =====  ===========  ==============================

A ``+`` after a commit means that run read that commit with uncommitted RTL edits of the
unit being worked on. Hold before the clock tree is not repaired and is shown only for
reference. The figures of full-1 are the flow's own report after detailed routing (WNS at
SS, hold at FF), those of full-2 the flow's report after global route; the sign-off
figures of full-1 are in its record. ci-78837c4 was timed by a script of its own with
ideal clocks and placement parasitics, and its TNS was not taken. The figures of full-3
(frozen RTL, flow and constraints of e7654c6) are the ECO stage's own measurement of the
extracted routed database with the flow's constraints (worst of both corners); its
sign-off figures are in its record. full-3b is full-3's routed database taken through the
fixed ECO stage (b91a453) and the final stage again. The figures of full-4 (frozen RTL, flow, constraints and
testbench of 0924a35 to 20209f9) are its sign-off's: setup at SS in func_g6, hold the worst
over every mode and corner (one end in scan_shift), and area the final floorplan check's
(10,368 um2 of cells with taps and 6,671 um2 of macros).

The probe runs read a3cfbfb with uncommitted edits of the flow and constraints, from an
empty build folder. probe-1 had the first form of the ``pipe_phy_status`` budget and the
sequencer macros' own clock buffers; its WNS is that of its tree stage, where the budget's
maximum counted from the catch register broke setup on that one end, and its hold is the
fast corner's at the tree. probe-2 had every change of 8d29575 but the last form of the
global-route passes, and stopped after the tree. The closure row is its sign-off's (hold the worst
over every mode and corner, at scan_shift FF), and its area the final floorplan check's
(9,930 um2 of cells with taps and 6,671 um2 of macros). ``runs/signoff.csv`` holds the main
figures of the closure's sign-off run, written by ``signoff run --record``.

full-5 read 4e2a015 (RTL of 9c056b0) from an empty build folder; its row is the ECO stage's
own measurement of the routed database (worst of both corners, hold at FF), before both
forms of the stage stopped. full-5b is the same database taken through the final stage
when the ECO stage of 57392ef passes it on; its row is its sign-off's (hold the worst over
every mode and corner, at scan_shift SS), and its area the final floorplan check's (9,919
um2 of cells with taps and 6,671 um2 of macros).

full-8 read 637ea06 (RTL of 8ccfc5e) from an empty build folder; its sign-off ran at
f3831af, which only removes the pending rows that nothing failed under. Its row is its
sign-off's (setup at SS in func_g6, hold the worst over every mode and corner) and its area
the final floorplan check's (9,969 um2 of cells with taps by sign-off's count, 6,671 um2 of
macros).

full-9 read 2a28b8c (RTL of 8ccfc5e, flow of 637ea06) from an empty build folder in one
make run, whose sign-off step and own checks read b6f37fc (testbench changes only). Every
stage repeated full-8's figures. Its row is its sign-off's, as for full-8.

full-10 took full-9's routed database through the ECO stage of b1fc9e7, which routes only
the changed nets, and then through the final stage and sign-off, in one make run in
full-9's checkout: no input of an earlier stage differs. Its row is its sign-off's, and its
area the final floorplan check's (9,970 um2 of cells with taps by sign-off's count, 6,671
um2 of macros). Its DRC figure is sign-off's drc check; the ECO round's router reported 122
spacing violations between wires that the round did not route, none on its own nets.

full-11 read fce7774 for synthesis, floorplan and placement, from an empty build folder, and
main's flow of 8e20a2a for the tree and of 58b7db5 (constraints of d2e126d) for global route, with
the earlier stages' stamps written by hand where only the constraints after the tree had
changed. It is the first run of the repairs in sign-off's modes with the hold cells. Its
row is the global-route stage's own figures: setup at SS in ``func_g6`` and hold at FF in
``scan_shift``, the worst of its last passes; the ``func_g5`` setup misses of that stage
came from the constraints (``runs/hold_recovery.rst``). Detailed routing was started on
its database and stopped.

full-11b is full-11's tree taken through the global-route stage again with the constraints
of 6789b5e, which bound the paths between the rate's PHY clock and the idle rate's lane
clocks. Its ``func_g5`` setup passes at both corners (+0.9 ps at SS), and it adds 2 cells
there instead of 429. Detailed routing was not started.

full-12 read 4befaf3 from an empty build folder in one make run, and repeated full-11b's
figures through global route. full-12a is its routed database taken through the ECO stage of
4befaf3, whose round left two M2 shorts on a changed net and was dropped, and through the
final stage and sign-off: every check passed but ``slack`` (hold in ``scan_shift`` at FF,
-0.8 ps). Its row is its sign-off's, and its area sign-off's (9,562 um2 of cells with taps,
6,671 um2 of macros). The ECO round's router reported 124 spacing violations between untouched
clock wires (``runs/eco_router_reports.rst``).

full-12b is full-12's routed database taken through the ECO stage of 36b71bc, the final stage
and sign-off, in one make run in the same checkout (only the ECO stage's inputs had changed).
Its first round routed 5 hold cells with no violation; its second round, which had repaired
the first round's -0.7 ps of setup, left three nets unrouted and was dropped. Sign-off
failed ``slack`` alone, setup in ``func_g6`` at SS by 0.73 ps; every own check passed. Its row
is its sign-off's (TNS rounded from -0.73 ps), and its area sign-off's (9,562 um2 of cells
with taps, 6,671 um2 of macros).

full-13 laid out the repaired RTL of f90e2a4 in one make run from an empty build folder.
Detailed routing ended clean; the ECO round's router left one M2 short between two pins of
a NOR2 cell on its changed nets, so the round was dropped. Sign-off failed ``slack`` alone,
hold in ``scan_shift`` at FF by 0.66 ps, and every own check passed. Its row is its
sign-off's, and its area sign-off's (9,482 um2 of cells with taps, 6,671 um2 of macros).

full-13b took full-13's routed database through the ECO stage of 20c4321, whose router may
run up to 21 iterations, then the final stage and sign-off, in one make run in full-13's
build folder. The round's 11 hold cells routed with no violation after four iterations,
and sign-off passed at 1edea4b, once the open-item row of full-13's miss was gone. Its row
and area are its sign-off's (9,483 um2 of cells with taps, 6,671 um2 of macros).

full-14 laid out the RTL of ae2c872 (the thirteen repairs and the electrical-idle window
rule) in one make run from an empty build folder. Detailed routing ended clean; the ECO
round's router stopped once on DRT-1231 and then left 19 violations on its nets in two
more attempts, so the round was dropped. Its row is the ECO stage's measurement of the
routed database; sign-off failed ``slack`` alone, with the same -14.6 ps of hold at SS in
``scan_shift``. Its area is sign-off's (9,503 um2 of cells with taps, 6,671 um2 of macros).

full-14b took full-14's routed database through the ECO stage that runs each route
attempt in a session of its own, in a copy of full-14's build folder. The first attempt
stopped on DRT-1231 as in full-14, and the second routed the round's 11 hold cells with no
violation. Its row is the stage's measurement after the round; the final stage and
sign-off were not run.

full-15 laid out the RTL of the second round of repairs: ``make route`` from an empty build
folder at 60754da, then the ECO stage of 9a4a8ad. Detailed routing ended clean; the ECO
round routed its 46 changed nets with no violation but left a replay address net without
wires, so it was dropped. Its row is the ECO stage's measurement of the routed database
(hold at SS in ``scan_shift``); the final stage and sign-off were stopped. full-15b is the
ECO stage of 45a3d49 on the same routed database, with the final stage and sign-off after
it. Its row and area are its sign-off's (9,468 um2 of cells with taps, 6,671 um2 of
macros).

full-16 laid out the RTL of the third round of repairs: ``make final`` from an empty build
folder at 232f542, then ``make -k -j2 signoff`` at 96c6d3b, whose final stage names the
lanes' MARK vote registers as the RTL does. Its first sign-off, at fbcf7ff before that
renaming, failed ``rtl`` alone. Its row and area are its second sign-off's (9,597 um2 of
cells with taps, 6,671 um2 of macros).

full-17 laid out the RTL of the fourth round of repairs: ``make final`` from an empty build
folder at cdcbbf9, with its detailed route started again after an out-of-memory kill, then
``make -k -j2 signoff`` at 91ab95b. Its row and area are its sign-off's (9,704 um2 of cells
with taps, 6,671 um2 of macros).

full-18 repeats full-17 on a new machine: ``make final`` from an empty build folder at
e1b6f4f, then ``make -k -j2 signoff`` at e533e69. No input of the flow's stages changed
since cdcbbf9; the commits between change the bench, which now times the end of electrical
idle after every rise of ``link_rst_n``, and the documents. Synthesis to the final stage took
about 3 hours 10 minutes beside bench and CI runs (detailed route 0 violations, 486,323 um and
754,647 vias; the ECO stage's one round added five hold cells in 42.9 minutes). The
sign-off passed 28 checks, and ``checks: PASS``::

    SIGNOFF PASS twinberry_l0p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 figures that ``--record`` writes are full-17's to the last digit
(``runs/signoff.csv`` is unchanged), and so are the others that the README gives for
full-17: setup +12.2 ps SS, hold +5.0 ps FF, 62,935 cells after synthesis, 68,113 placed,
486,363 um and 754,685 vias, 61.51 mW, IR drop 1.58% on VSS and 1.51% on VDD, and coverage
99.9 and 99.4%. Mutants were 29 of 30 (one more set aside by rule) and 19 of
20, where full-17's sign-off had 28 of 30 before ``stray_mark +single=1``. The clock report
gave full-17's figures (lane skew 48.0 ps SS, insertion up to 303.9 ps, PIPE RX bound 288.1
ps). The hand-off views were not built again for full-18.

full-19 laid out the RTL of the fifth round of repairs: ``make final`` from an empty build
folder at 5c7d362, then ``make -k -j2 signoff`` at 71813e7. SIGNOFF PASS (28 checks);
``checks`` failed on the clock report's PIPE RX figure alone (293.3 ps against 290 ps at
SS). Its row and area are its sign-off's (9,635 um2 of cells with taps, 6,671 um2 of
macros); the record is in ``runs/rtl_repairs.rst``, 'Layout of the fifth round'.
