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
