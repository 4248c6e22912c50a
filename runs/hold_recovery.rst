Hold buffer recovery
====================

Full-10, which was signed off as release 1.3, holds 11,896 hold buffers. They are all
``BUFx2_ASAP7_75t_L`` (0.0729 um2) and are named ``hold*``. That is 16.0% of its 74,322
standard cells and 867.2 um2 of its 9,969.7 um2 of cell area. Release 1.4 moves the flow's
hold repair to sign-off's own modes, one mode and corner a session, and counts the PIPE
budgets from the PHY clock at its pin. This record holds the before figures of full-10 and
the method that will class the buffers of the next run the same way.

Method
------

``scripts/report/hold_buffers.sh`` (``scripts/README.rst``, 'Hold buffer classes') classes
the buffers of a final database by the method of *Closure pass*, 'Hold buffers'. A chain is
a group of ``hold*`` buffers joined through their inputs. Its head is the buffer that no
hold buffer drives, so every path through the chain passes the head. Full-10 has 4,267
chains, and 253 of its buffers drive another hold buffer and some other load as well. Each
chain is classed by the worst hold end through its head in the flow's merged view
(``sdc/flow.sdc``, both corners in one session), and it counts as "two-corner view" when
the same constraints, one corner a session, would pass at both corners without it.

Two columns are new. The first counts the buffers that lie on a path whose hold some
sign-off mode checks (``func_g6``, ``func_g5`` and ``scan_shift``, each at SS and at FF).
The second estimates how many buffers could be removed with hold kept in every sign-off
mode at both corners. For each chain the buffers with the smallest delays are taken out
while their sum stays within the chain's slack in each session. Loads and wires are not
recomputed, and a branched chain is judged by its worst branch, so this is an estimate.

Every session reads the repository's ``sdc/MODE.sdc`` after ``set ::clock_tree_built 1``.
The sign-off modes read the kit's sequential Liberty from copies in the work folder
without the clock gates' ``when`` condition, as the hand-off views do. This works around
the fault that the review of this job found (an ICG whose enable or test enable is held at
1 passes no edge in OpenSTA). On full-10 at SS in ``scan_shift``, with the kit's own files
``scan_clk``'s mean arrival came out at 213.9 ps. With the mended copies it was 302.0 ps,
and a clock edge reached 11,455 of the 11,462 register clock pins. At FF the mended
session picked ``u_tx_path.u_replay.escape_flags[19][0]`` as the register nearest the
mean, which is the one that sign-off picked.

The script reads the SPEF before the constraints, as sign-off does. The budgets count from
a register's clock arrival as it is timed while the constraints are read. The ECO stage's
measurement (``flow/eco_measure.tcl``) reads the constraints first and then the SPEF. Read
that way on full-10, worst hold in ``scan_shift`` at FF was -2.9 ps, against sign-off's
+3.2 ps. Read SPEF first, it was +3.2 ps, the same as sign-off's.

Before: full-10
---------------

Stage that added the buffers, by name in full-10's ``4_cts.odb``, ``5_1_grt.odb``,
``5_route_pre_eco.odb`` and ``6_final.odb``:

=================  =======
stage              buffers
=================  =======
tree               8,806
global route       3,083
detailed route     0
ECO                7
total              11,896
=================  =======

The sessions were run with full-10's own constraints (``sdc/`` of b1fc9e7, with
``--sdc``). The constraints of fce7774 could not be used in the time: a session that read
its ``flow.sdc`` or ``func_g6.sdc`` had not finished reading it after more than 50 minutes,
against about 10 minutes with b1fc9e7's files. A stack sample showed OpenSTA turning path
tags into strings inside the mean-arrival helper that the budgets call, each string sorting
the pin list of an exception's ``-to``, and the only such exception was fce7774's false
path from the idle rate's lane clocks to the PIPE outputs. Later commits replace it by a
clock-based bound (*Twinberry-L0P clocking*, 'Port budgets'), and the func_g6 constraints
then read in 245 s on full-10's tree database, as without any cut.

With b1fc9e7's constraints the sign-off sessions agree with sign-off's worst hold: +28.9 ps
at SS and +5.2 ps at FF in ``func_g6`` and ``func_g5``, and +28.9 ps and +3.2 ps in
``scan_shift``. Over all 4,267 chains they give:

==============================================================  =======
buffers                                                         full-10
==============================================================  =======
on a path whose hold some sign-off mode checks (SS or FF)       11,894
of them, checked in ``func_g6`` or ``func_g5``                  11,661
of them, checked in ``scan_shift`` alone                        233
on no path that a sign-off mode checks for hold                 2
removable with hold kept in every mode and corner (estimate)    5,556
==============================================================  =======

With the current constraints, ``scan_shift`` at FF alone (the only current-constraint
session that was completed with the SPEF read first) leaves 5,616 removable by the same
estimate, and 2 buffers untimed.

Classes
~~~~~~~

The table of classes comes from a second run of the script on the same copies of full-10's
``4_cts.odb``, ``5_1_grt.odb``, ``5_route_pre_eco.odb``, ``6_final.odb`` and ``6_final.spef``,
with the merged view split into three parts of one thread each:

.. code-block:: text

   scripts/report/hold_buffers.sh --results FULL10 --sdc SDC_B1FC9E7 --parts 3 --jobs 3 \
       --threads 1 --reuse --work WORK

``FULL10`` is the folder of those copies and ``SDC_B1FC9E7`` is ``sdc/`` of b1fc9e7. The
eight one-corner sessions were copied into ``WORK`` from the first run, which had read the
same database, SPEF and constraints, and were kept with ``--reuse``. Only the three merged
parts and the stage lists were run again. Each part took 15 minutes to read the design and
constraints and time the buffers, and then traced about 20 chains a minute (1,422 or 1,423
chains a part), against about 50 a minute for one session of two threads in the first run.

The merged parts were run a third time, in four parts (``--parts 4 --jobs 4 --threads 1
--reuse``), after two runs of three parts had been stopped. It took 71 minutes, of which
the chain tracing was about 55, and every part traced its share (1,066 or 1,067 chains).
Every session clocked 11,455 of the 11,462 register clock pins, and the ``scan_shift``
sessions found the means that sign-off found (302.0 ps at SS, 194.8 ps at FF).

Buffers of full-10 by class (area in um2; "checked" means on a path whose hold some
sign-off mode checks at SS or FF, "func" in ``func_g6`` or ``func_g5``, "shift" in
``scan_shift`` alone, "none" on no such path; "removable" is the estimate above):

===========================  ======  =======  =====  =====  =====  ===  =======  ======  =====  ====  =========
class                        chains  buffers  area   tree   GR     ECO  checked  func    shift  none  removable
===========================  ======  =======  =====  =====  =====  ===  =======  ======  =====  ====  =========
replay SRAM inputs           1,061   5,439    396.5  4,729  708    2    5,439    5,439   0      0     1,437
PIPE RX inputs               656     2,410    175.7  1,915  495    0    2,410    2,410   0      0     1,043
scan shift paths (SI)        919     1,077    78.5   121    956    0    1,077    1,074   3      0     899
``scan_in`` ports            24      62       4.5    38     20     4    62       62      0      0     47
two-corner view              746     1,241    90.5   1,108  133    0    1,240    1,201   39     1     1,121
data ports in shift          1       1        0.1    1      0      0    0        0       0      1     1
data ports, functional       167     290      21.1   207    83     0    290      290     0      0     185
other                        693     1,376    100.3  687    688    1    1,376    1,185   191    0     823
of other: lane word to data  553     984      71.7   415    569    0    984      984     0      0     565
total                        4,267   11,896   867.2  8,806  3,083  7    11,894   11,661  233    2     5,556
===========================  ======  =======  =====  =====  =====  ===  =======  ======  =====  ====  =========

No buffer was added by detailed routing. Nearly every buffer lies on a path that some
sign-off mode checks, so the mode sessions alone remove few. The estimate says that about
half could go with hold kept in every mode, most of it in the two-corner view (1,121 of
1,241), the shift paths (899 of 1,077) and the PIPE RX inputs (1,043 of 2,410), which the
merged view over-repaired, while the replay macros' write data keeps about three quarters
of its buffers (1,437 of 5,439 removable). The goal of at most 6,000 follows from this: the
checked buffers less the estimate leave about 6,340 ``BUFx2`` of delay, and the hold cells
give two to three times a ``BUFx2``'s delay each.

Figures of full-10 from sign-off's output (``report.json`` of its sign-off folder, which
``runs/signoff.csv`` repeats in part). The cell count and area were checked against the
final database (74,322 cells, 4,669 taps, 58,052 decaps and 40,004 fillers):

==============================================  ===============
figure                                          full-10
==============================================  ===============
standard cells (no taps, decaps or fill)        74,322
cell area                                       9,969.7 um2
routed utilization (cells, taps and macros)     52.45%
wire length                                     502,152 um
power on the workload                           62.12 mW
hold buffers                                    11,896
hold buffers' area                              867.2 um2
==============================================  ===============

Worst slack in ps, from the same file:

============  =========  =========  ========  ========
mode          setup SS   setup FF   hold SS   hold FF
============  =========  =========  ========  ========
func_g6       +21.7      +254.9     +28.9     +5.2
func_g5       +21.7      +417.9     +28.9     +5.2
scan_shift    +146.4     +373.1     +28.9     +3.2
============  =========  =========  ========  ========

After: full-11 at the tree and on the global routes
---------------------------------------------------

Run full-11 took main's flow through the clock tree and global route. Synthesis,
floorplan and placement were made from an empty build folder at fce7774. The constraint
edits after it change only the clocks after the tree and the shift controls, so the
floorplan and placement stamps were written by hand and the stages before the tree were
not run again. The tree is full-10's: every figure of the clock report at the tree, at SS,
TT and FF, equals full-10's.

The tree stage (``flow/repair_corners.tcl``, REPAIR_STAGE=cts, margin 0 ps) ran seven
passes and a fast report in each mode, one mode and corner a session (41.6 minutes):

====  ======  ==========  ============  ==========  =========  =====  =============
pass  corner  mode        repairs       setup (ps)  hold (ps)  added  session (s)
====  ======  ==========  ============  ==========  =========  =====  =============
1     SS      func_g6     design setup  +6.7        -86.1      4      368
2     FF      func_g6     hold          +256.4      0.0        1,665  302
3     FF      func_g5     hold          +440.0      0.0        0      360
4     FF      scan_shift  hold          +471.7      0.0        1,506  245
5     SS      func_g6     setup hold    +6.7        +16.9      0      389
6     SS      func_g5     setup hold    +6.7        +16.9      0      307
7     SS      scan_shift  setup hold    +267.9      +0.7       1      180
====  ======  ==========  ============  ==========  =========  =====  =============

The fast report after the passes read hold 0.0 ps in ``func_g6`` and ``func_g5`` and
-8.8 ps in ``scan_shift``, which the global-route passes repair to their 10 ps margin. Every
shift session printed ``registers 11455 clocked 11455 scan 11421``, with a ``scan_clk`` mean
of 217.0 ps at FF and 342.3 ps at SS, and none stopped.

=================================================  =================  ====================
figure at the end of the tree stage                full-10            full-11
=================================================  =================  ====================
hold cells added by the tree stage                 8,806 BUFx2        3,171 HB4xp67, 1
                                                                      BUFx4 (3,172)
their area                                         642.0 um2          323.7 um2
standard cells (no taps)                           not counted        65,579
instances in the database                          75,889             70,255
=================================================  =================  ====================

Of full-10's 8,802 buffers of its fast-corner hold pass, the same pass with the HB cells
freed placed 3,037 ``HB4xp67`` (310 um2 against 642 um2, 52 s against 90 s), on full-10's
own ``cts_repair_1.odb`` and constraints. The rest of the drop comes from the sign-off
modes: the merged view repaired 8,802 ends' worth of buffers at FF, the functional and
shift modes together 3,171 cells.

The first global-route passes read the mode's constraints after routing, and the router
then found no clock nets (GRT-0019: 0, against 795) and routed the clock nets as signals.
That run was stopped after three passes, and the sessions now read the constraints first
on the global routes (``flow/repair_corner.tcl``). The second run's global-route stage
(margin 10 ps) took 56.5 minutes:

====  ======  ==========  ============  ==========  =========  =====  =============
pass  corner  mode        repairs       setup (ps)  hold (ps)  added  session (s)
====  ======  ==========  ============  ==========  =========  =====  =============
1     SS      func_g6     design setup  +1.1        +13.7      11     373
2     FF      func_g6     hold          +248.5      +9.1       1,076  776
3     FF      func_g5     hold          -181.5      +10.0      41     324
4     FF      scan_shift  hold          +434.3      +7.9       218    229
5     SS      func_g6     setup hold    +0.1        +29.5      3      384
6     SS      func_g5     setup hold    -340.0      +29.5      429    670
7     SS      scan_shift  setup hold    +246.3      +18.6      0      254
====  ======  ==========  ============  ==========  =========  =====  =============

The fast report after the passes read hold +8.9 ps in ``func_g6`` and ``func_g5`` and
+3.3 ps in ``scan_shift``, below the 10 ps margin, because each mode's repair is judged in
its own session and the last slow passes resize cells. The global routes had no overflow
(599,881 um).

The setup misses in ``func_g5`` are not the design's. The constraints of that run made the
rate's PHY clock and the other rate's lane clocks a logically exclusive clock group, and
OpenSTA still timed the paths between them: ``g_lane[0].pipe_data[7]`` on ``tx_lclk_g6``
launched at 1 ns into ``pipe_tx_data[7]``, which is due 800 ps before the 2 ns edge of
``pclk_g5``:

.. code-block:: text

   1000.0 1000.0   clock tx_lclk_g6 (rise edge)
   ...
                   1480.0   data arrival time
   2000.0 2000.0   clock pclk_g5 (rise edge)
   -800.0 1140.0   output external delay
                   -340.0   slack (VIOLATED)

Pass 6 added 429 cells on those paths, which the design does not need. The constraints now
hold these paths to one Gen5 period with no hold check. With them, on the same
``5_1_grt.odb`` at SS (an own session, global-route parasitics), ``pipe_tx_data[7]`` meets
its bound with 1,061.6 ps in ``func_g5`` and its real budget with +90.0 ps in ``func_g6``,
and the worst setup is -0.3 ps in both modes (``g_lane[7].stage_sync[1]``). The run's
database therefore carries 429 cells too many, and detailed routing of it was stopped.

The global-route stage was then run again from the same tree (full-11b) with the
constraints of 6789b5e, which hold these paths to the bound. Its passes gave the same
figures as above except in ``func_g5``: pass 3 read setup +434.9 ps at FF (41 cells), and
pass 6 +0.9 ps at SS with 2 cells added instead of 429. The fast report read hold +9.4 ps
in ``func_g6`` and ``func_g5`` and +3.3 ps in ``scan_shift``. The stage took 53.6 minutes,
the global routes had no overflow (599,519 um), and detailed routing was not started.

========================================  =================  ====================
figure after global route                 full-10            full-11
========================================  =================  ====================
hold cells                                11,889 BUFx2       4,504 HB4xp67,
                                                             3 BUFx4 (4,507)
their area                                866.7 um2          460.0 um2
standard cells (no taps), full-11         not counted        67,357
standard cells (no taps), full-11b        not counted        66,930
global-route overflow                     0                  0
========================================  =================  ====================

The goal of at most 6,000 hold cells is met at the tree and at global route. It is not yet
judged on a routed and signed-off database.

After: full-12, routed
----------------------

Run full-12 is main's flow from an empty build folder: synthesis to detailed routing at
4befaf3 in one make run, which repeated every figure of full-11b through global route (the
passes' table above, 4,507 hold cells). Its ECO stage then ran three times, as
``runs/eco_router_reports.rst`` tells: at 4befaf3 the round's router left two M2 shorts on a
changed net, so the round was dropped and the routed database went to sign-off unchanged
(full-12a); the stage of 36b71bc routed the same round with no violation (full-12b, the
release run).

The routed database measured in sign-off's modes before the round (the ECO stage's own
sessions, one mode and corner each, SPEF of the routed wires):

.. code-block:: text

   eco: routed corner slow mode func_g6 setup_wns 25.0 setup_tns 0.0 hold_wns 28.4 ...
   eco: routed corner slow mode scan_shift setup_wns 254.1 setup_tns 0.0 hold_wns 8.9 ...
   eco: routed corner fast mode func_g6 setup_wns 254.9 setup_tns 0.0 hold_wns 4.1 ... hold_below_margin 3
   eco: routed corner fast mode func_g5 setup_wns 440.7 setup_tns 0.0 hold_wns 4.1 ... hold_below_margin 3
   eco: routed corner fast mode scan_shift setup_wns 433.7 setup_tns 0.0 hold_wns -0.8 ... hold_below_margin 10

Sign-off of full-12a agreed to the tenth of a ps and failed only ``slack``: hold in
``scan_shift`` at FF, -0.8 ps from ``fl_tx_valid`` to replay macro 0's ``we_in``. The round
repairs hold at FF below the 5 ps margin in each mode, one session each: 3 cells in
``func_g6``, none in ``func_g5`` and 2 in ``scan_shift``.

In full-12b the first round routed with no violation and added 5 hold cells (4,512 in all,
460.5 um2). Measured after it, setup at SS in ``func_g6`` read -0.7 ps
(``fl_tx_valid`` into ``u_tx_path.u_scheduler.train_block[3]``) and hold at FF +4.9 ps, so
the stage ran a second round: one hold cell at FF in ``func_g6`` and one cell swapped to
SLVT, which gave +2.0 ps of setup. The router routed that round with no violation, but the
swapped cell's three nets had no guides, because the first round had cleared every other
net's guides and written the database without them, so they were left unrouted and the round
was dropped. Full-12b's final database is therefore the first round's, and its sign-off
failed only ``slack``: setup in ``func_g6`` at SS, -0.73 ps on that path. Hold passed in every
mode and corner. The ECO round now puts the cleared guides back and takes a swap between a
cell's threshold flavours as no change of its pins; that stage has not been run.

Classes
~~~~~~~

The script classed full-12a's final database (the routed database before the round, the
same cells as full-12b's but for the round's 5) with the constraints of main, in four parts
of one thread each, in 35 minutes:

.. code-block:: text

   scripts/report/hold_buffers.sh --results FULL12A --parts 4 --jobs 4 --threads 1 --work WORK

Every session clocked 11,455 of the 11,462 register clock pins, and the ``scan_shift``
sessions found ``scan_clk`` means of 302.9 ps at SS and 195.4 ps at FF. Hold cells by class
(area in um2, columns as in the before table):

===========================  ======  =======  =====  =====  =====  ===  =======  ======  =====  ====  =========
class                        chains  buffers  area   tree   GR     ECO  checked  func    shift  none  removable
===========================  ======  =======  =====  =====  =====  ===  =======  ======  =====  ====  =========
replay SRAM inputs           1,030   1,558    159.1  1,425  133    0    1,558    1,558   0      0     354
PIPE RX inputs               509     514      52.5   509    5      0    514      514     0      0     5
scan shift paths (SI)        975     977      99.8   68     909    0    977      977     0      0     902
``scan_in`` ports            12      15       1.5    9      6      0    15       15      0      0     4
two-corner view              718     718      73.3   639    79     0    718      710     8      0     254
data ports in shift          0       0        0.0    0      0      0    0        0       0      0     0
data ports, functional       72      84       8.6    69     15     0    84       84      0      0     15
other                        587     641      65.4   453    188    0    641      561     80     0     140
of other: lane word to data  470     471      48.1   352    119    0    471      471     0      0     69
total                        3,903   4,507    460.2  3,172  1,335  0    4,507    4,419   88     0     1,674
===========================  ======  =======  =====  =====  =====  ===  =======  ======  =====  ====  =========

Before and after by class, count and area:

===========================  ================  ================  ==========
class                        full-10           full-12a          change
===========================  ================  ================  ==========
replay SRAM inputs           5,439, 396.5 um2  1,558, 159.1 um2  -3,881
PIPE RX inputs               2,410, 175.7 um2  514, 52.5 um2     -1,896
scan shift paths (SI)        1,077, 78.5 um2   977, 99.8 um2     -100
``scan_in`` ports            62, 4.5 um2       15, 1.5 um2       -47
two-corner view              1,241, 90.5 um2   718, 73.3 um2     -523
data ports in shift          1, 0.1 um2        0                 -1
data ports, functional       290, 21.1 um2     84, 8.6 um2       -206
other                        1,376, 100.3 um2  641, 65.4 um2     -735
of other: lane word to data  984, 71.7 um2     471, 48.1 um2     -513
total                        11,896, 867.2     4,507, 460.2 um2  -7,389
===========================  ================  ================  ==========

Each class fell by its cause's fix. The replay macros' write data and the PIPE RX inputs now
get one ``HB4xp67`` where the merged view put several ``BUFx2``, and on the PIPE RX inputs
the shift budgets no longer ask for functional D-path delay, so one cell an input is left
(509 chains of 514 cells). The two-corner view and the lane ``word`` to destriper class
shrank with the cell change alone, since their causes (the merged view's clock latencies,
and the gated and ungated RX subtrees) were left as they are. The scan shift paths kept their
count: each SI end needs its own cell, and the HB cell is larger than ``BUFx2``. Every cell
lies on a path that a sign-off mode checks. By the estimate about 1,670 more could go, most
of them on the shift paths (902 of 977), where the global-route passes repair to a 10 ps
margin that the estimate spends.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's output (``report.json``) of full-10 and of full-12b (``runs/signoff.csv``
holds full-12b's):

==============================================  ===============  ===============
figure                                          full-10          full-12b
==============================================  ===============  ===============
standard cells (no taps, decaps or fill)        74,322           66,935
cell area                                       9,969.7 um2      9,562.1 um2
routed utilization (cells, taps and macros)     52.45%           51.17%
wire length                                     502,152 um       478,996 um
power on the workload                           62.12 mW         60.99 mW
hold buffers                                    11,896           4,512
hold buffers' area                              867.2 um2        460.5 um2
==============================================  ===============  ===============

Worst slack in ps, full-10 against full-12b:

============  ===============  ===============  ==============  ==============
mode          setup SS         setup FF         hold SS         hold FF
============  ===============  ===============  ==============  ==============
func_g6       +21.7 / -0.7     +254.9 / +254.9  +28.9 / +28.5   +5.2 / +4.9
func_g5       +21.7 / +25.0    +417.9 / +440.7  +28.9 / +28.5   +5.2 / +4.9
scan_shift    +146.4 / +254.1  +373.1 / +433.7  +28.9 / +28.5   +3.2 / +4.9
============  ===============  ===============  ==============  ==============

The PIPE ports from the same reports (worst over the ports, ps), with the budgets counted
from the pclk pins in full-12b and from the lane clocks at the mux outputs in full-10:

==============================  =========  =========  =========  =========
figure                          full-10    full-10,   full-12b   full-12b
                                           pin        SS         FF
                                           budgets
==============================  =========  =========  =========  =========
PIPE RX hold, func_g6           +237.0 SS  +119.9 SS  +127.4     +180.3
PIPE TX output setup, func_g6   +188.5 SS  +72.7 SS   +84.1      +291.9
PIPE RX hold, func_g5           +537.0 SS  +423.9 SS  +432.9     +483.5
PIPE TX output setup, func_g5   n/a        n/a        +659.5     +865.2
==============================  =========  =========  =========  =========

The full-10 columns are those of *Twinberry-L0P clocking*, 'PIPE RX hold' (sign-off of
full-10, and sign-off's timing group on it with the pin budgets). The full-12b figures are
read from the ``slack`` rows of sign-off's ``timing/MODE/CORNER/sta.tsv``: the least hold
slack of an end whose start is a ``pipe_rx_`` port, and the least setup slack of a
``pipe_tx_``, ``pipe_rate`` or ``pipe_power_down`` output.

Not done
--------

- Sign-off of main: full-12b misses setup in ``func_g6`` at SS by 0.73 ps, which the ECO
  stage's dropped second round had repaired (above). The stage at the head of main has not
  been run.
- The after table by class is of full-12a's database; full-12b adds the first round's 5
  cells (4,512), which were not classed.
- The removal estimate's 1,674 cells, most of them on the shift paths, were not taken out.
