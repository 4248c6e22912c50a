Second full pass
================

The second full pass (run ``full-3``) took the frozen RTL (5005373, the same as commit
cc008c6's) through the flow with the fixes that the first pass's sign-off called for, and
was signed off in one run of the sign-off command. Its synthesis is that of ``full-2``:
the RTL and ``flow/config.mk`` were unchanged, so the synthesis results and their stamp
were copied into the run's build folder and the flow started at the floorplan.

Fixes carried in
----------------

================================  ===========================================================
miss of the first pass            fix (commit)
================================  ===========================================================
DRC: 2,806 V6 spacing and 122 M6  the M5 to M8 stacks keep 7 rows of cuts at 0.08 um, so V6
width in the power grid           cuts are 48 nm apart and each M6 landing is 0.53 um tall
                                  (5136390; checked on the grid alone before the run)
16 ``scan_in`` ports without a    a ``BUFx2`` beside each port, placed at stitching
buffer                            (5136390)
slew over 320 ps on about 100     ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% on every
pins                              ``repair_design`` (5136390)
hold of ``scan_in`` into its      the flow's constraints carry the scan ports' functional
first flop (functional modes)     budgets beside those on ``scan_clk`` (5136390)
hold in ``scan_shift``            after the tree the flow's constraints pass ``scan_clk``
                                  through each mux as a clock of its own, so shift paths
                                  between registers are timed and repaired (a855078)
forwarded-clock output hold in    the forwarded clocks are generated clocks of ``scan_clk``
``scan_shift``                    in shift, as in the functional modes (5136390)
284 unlisted crossings            ``[[crossing]]`` entries (c1bef9b); the crossings check
                                  passes on the first pass's netlist (7 of 7)
================================  ===========================================================

Constraints: two false starts
-----------------------------

The first version (5136390) added the shift mode's data-port budgets on ``scan_clk`` to the
flow's constraints. On the first pass's routed database those constraints showed none of
the 706 shift hold misses that sign-off's scan_shift constraints show there: a clock
created on a mux output stops the other clocks at that pin, so after the tree the flow
timed no shift path into the lane registers. Commit a855078 created ``tx_lclk_scan`` and
``rx_lclk_scan`` on the mux outputs, and the clock-tree stage was started again from the
placed database. Its hold repair then found 11,078 ends (6,060 in full-2),
and after 35 minutes its worst end, ``pipe_rx_elec_idle[4]`` into its register at
-197 ps, had not moved in 400 iterations: after the tree ``scan_clk`` itself clocks only
the sequencer's registers in the flow, so the mean arrival that the data ports' shift
budgets count from lay earlier than the one sign-off takes in shift. The run was stopped,
and e7654c6 left those budgets out of the flow's constraints.

Both restarts kept the floorplan and placement of the run: the constraints changed only
after the clock tree is built (``::clock_tree_built``), and the placement stages time
nothing after it, so the floorplan stage's input record was renewed by hand to the new
constraints' content and only the clock-tree stage was run again.

Clock trees
-----------

With e7654c6 the tree stage met setup (WNS -79.7 ps before repair, +3.1 ps after, 29
buffers) and its hold repair took 26 minutes for 9,744 ends, ending with RSZ-0064 at
-131.4 ps on ``u_link_ctrl.u_rx_snapshot.u_bus.u_acknowledge_sync.sync_first`` (a shift
path from the sequencer's side into a lane synchronizer). That path's report shows why:
with both corners in one session, the capture clock ``rx_lclk_scan`` (generated on the mux
output) carries the slow corner's latency at the fast corner (413 ps against 165 ps for
the launching ``scan_clk`` register), a known trait of OpenSTA with generated clocks and
several corners. Sign-off times one corner a session and does not see it; on the first
pass's routed netlist sign-off gave that path -84.8 ps in scan_shift at FF. The flow
therefore over-repairs hold behind the generated lane clocks.

Global route
------------

Global route found no overflow on any layer (M2 33.9%, M3 39.8%, M7 0.13% of its
resource), 607,719 um of wire. The flow's repair there took 11 minutes: setup from
-17.6 ps to +3.5 ps (6 buffers, 6 cells resized) and hold from 423 ends to the margin of
10 ps with 1,235 buffers, again ending with RSZ-0064 on shift paths behind the generated
lane clocks. After it the flow's report had one setup end at -0.5 ps at SS (a scan input of
an RX lane register) and TNS -0.8 ps.

Detailed route, ECO and GDS
---------------------------

Detailed routing took 2 h 11 min on 8 threads (27 GB at its peak) and ended with no
violation after passes of 24,042, 3,127, 2,210, 67 and 8 violations, with 484,012 um of
wire and 775,284 vias. The ECO stage extracted the routed database and measured it with
the flow's constraints at both corners: setup +27.1 ps, hold +1.9 ps, no slew and no
capacitance miss, so it passed the database unchanged. Fill, the final report and the
merged GDS took 8 minutes. ``runs/routed.png`` shows the result (M1 rails, M4 and M5).

The final database has 74,448 standard cells besides taps, fill and decaps: 13,203 hold
buffers, 737 clock buffers and 577 clock loads from the tree, 19 delay buffers of the
pclk_g6 register branch, 2,250 input, output and 16 scan input buffers, and 2,209 buffers
of timing and slew repair. Utilization is 48.5% placed (the specification's figure) and
52.4% routed; the SLVT share is 1.47%.

The project's own checks on the final database (the commands of ``make checks``, run beside
the sign-off): the floorplan check passes 19 of 19 on the placed database and 18 of 18 on
the final one (utilization printed, not judged); the SLVT share is 1.47% (1,096 of 74,448
cells); the scan shift simulation flushes all 16 chains of the final netlist (11,347
flops, 558 to 806 a chain); the four-state reset simulation passes on the RTL and the
final netlist; the gate-level rate-change test passes on the final netlist (20 rate
switches, one of them at x1 between an x8 to x1 and an x1 to x8 change each with a replay
pending; 100,451 pulses at each mux output, none under 0.500 ns; 17,628 design and 18,986
partner flits delivered in order, none lost or duplicated), and on the global-routed
netlist before it; the link-reset runt test passes.

The clock report of the final database with its extracted parasitics, in ps:

==============================  ==========  ==========  ==========  ==========  ===========
figure                          SS, Gen6    SS, Gen5    FF, Gen6    FF, Gen5    target
==============================  ==========  ==========  ==========  ==========  ===========
TX insertion, latest sink       304.8       300.0       201.6       198.9       350
RX insertion, latest sink       296.0       289.4       197.4       193.1       350
lane skew, both trees           44.0        44.0        43.8        44.0        80
apb_clk insertion               209.3       209.3       147.8       147.8       350
PIPE RX registers, latest       293.6       287.0       190.9       186.7       290 / 576
``fl_tx_clk`` late arrival      183.2       177.3       113.2       109.9       180 / 110
``fl_rx_clk`` late arrival      173.3       165.5       103.9       98.9        180 / 110
flit-layer tree needed, TX      107.8       107.8       71.7        71.7        70-130 / 40-80
flit-layer tree needed, RX      120.4       120.4       84.8        84.8        70-130 / 40-80
==============================  ==========  ==========  ==========  ==========  ===========

The insertion and skew targets are met at every corner. Three figures miss: the PIPE RX
registers are clocked 3.6 ps after R7's 290 ps at SS in Gen6 (hold repair covers it with
delay on the ``pipe_rx_`` inputs, and sign-off's hold passes in the functional modes), the
``fl_tx_clk`` pin arrival is 3.2 ps (SS) and 3.2 ps (FF) over the targets of
*Twinberry-L0P clocking*, and at FF the RX flit-layer tree would need 84.8 ps, 4.8 ps over
its 40 to 80 ps window.

Sign-off
--------

The sign-off command ran in one piece on the final database (``signoff run
signoff/twinberry_l0p.toml -j12 --record``, the command of ``make -k signoff`` with cores
and recording given), with the configuration and pending list of 8b99f7d, beside the own
checks:

=============  ========  ==================================================================
check          result    figures and misses
=============  ========  ==================================================================
lock, design   pass
bench          pass      18 of 18
coverage       pass      99.87% of lines, 99.41% of branches
mutants        pass      27 of 30, 19 of 20 in control
size           pass
structure      pass
equiv          pass      compared with scan_en and test_mode at 0
placement      pass
macros, grid   pass
parasitics,    pass
corners
power, ir      pass
slack          fail      setup passes in every mode and corner, and hold in func_g6 and
                         func_g5 at every corner; scan_shift hold -82.9 ps at SS (553
                         ends, the data ports' shift budgets into lane registers, which the
                         flow does not carry) and output hold -6.0 ps at FF (5 APB outputs)
electrical     fail      slew, capacitance and fanout pass; ``scan_out[0]`` and
                         ``scan_out[1]`` have no buffer (the stitch drops them, repair
                         buffered the other 14)
crossings      fail      2 crossings with no entry: the pclk_g6 mux enables read back in
                         LINK_STATUS; with them added the check passes (7 of 7, run
                         ``--only crossings`` on the same database)
gatesim        fail      23 of 24: the errors run on the synthesized netlist from random
                         start seed1 delivers a corrupted partner flit at ``fl_rx``
rtl            fail      1,231 of 11,430 registers (most in the sequencer's APB registers)
                         and 50 of 685 macro inputs differ from the RTL over random cycles;
                         the layout now matches the frozen RTL, so the first pass's guess
                         that an older layout caused this was wrong; cause not found
routing        fail      about 31,400 markers: minimum area (22,306 on M2, 1,759 on M3) and
                         corner spacing (7,301); "no wire has a patch"
drc            fail      the V6 and M6 misses of the first pass are gone; 18,862 V1
                         enclosures, 1,682 M3 and 280 M2 corner spacings and a few more;
                         11 M2 path pieces missing from the GDS
lvs            fail      the same 11 path pieces missing from the GDS
clocks         fail      26 clock pins over the 60 ps slew limit at TT (worst 139.9 ps, the
                         mux handshake flops on the pclk nets ahead of the gates); port
                         skew passes, with the ``pipe_phy_status`` catch register listed
sdc,           pass
constrained,
exceptions
goals          pass      4 of 4
record         n/a       17 figures written to ``runs/signoff.csv`` (``--record``)
=============  ========  ==================================================================

The run ended with ``SIGNOFF FAIL twinberry_l0p (not signed off): 19 passed; failed:
gatesim, crossings, routing, drc, lvs, slack, clocks, electrical; open: rtl; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` after 78 minutes; its
figures: setup slack +27.6 ps, hold slack -82.9 ps (scan_shift), 61.9 mW, 484,010 um of
wire, 60,714 synthesized cells.

The routing, DRC and LVS misses have one cause: the ECO stage, finding nothing to repair,
wrote the routed database from its own session after ``extract_parasitics``, which drops
the detailed router's patch wires, and the sign-off's routing check says so ("no wire has
a patch"). The 11 missing GDS pieces are where KLayout joined the remaining short path
segments while streaming (one 'Joining path' warning each in the merge log). Commit b91a453
copies a clean routed database as a file instead; the eco and final stages were run again
from the same routed database (run ``full-3b``, 10 minutes), whose merge log has no such
warning. The layout checks of that database (``--only routing,drc,lvs,placement,macros,grid``)
then passed everything they judge: placement, grid and macros pass; routing, DRC and LVS
failed only on the pending rows written for full-3, under which nothing failed any more.
The DRC deck found no V6 spacing or M6 width miss, so the power grid's fix holds. The
other checks were not run again on full-3b, whose netlist and placement equal full-3's and
whose wires differ from them only by the patch shapes.

Static IR drop on the workload's 61.9 mW was 2.26% on VDD (15.8 mV) and 1.78% on VSS,
against 1.92% in the first pass, whose M5 to M8 stacks had 24 cuts a level where they now
have 7.
