Third full pass
===============

The third full pass (run ``full-4``) took the frozen RTL from synthesis to GDS in one make
run from an empty build folder, with the flow and constraints of commit 0924a35 (the stages
up to routing started from bc8eac3, whose flow files equal 0924a35's, and the ECO stage read
0924a35's own), and was signed off with the testbench and configuration of 20209f9. It carries the fixes that the second pass's sign-off called
for, and is the first run whose ECO stage repaired the routed database and routed it again.

Fixes carried in
----------------

====================================  =======================================================
miss of the second pass               fix (commit)
====================================  =======================================================
hold in ``scan_shift`` (553 ends at   the flow's constraints carry the data ports' shift
SS, -82.9 ps) and APB output hold in  budgets after the tree, counted from the mean arrival
shift at FF (-6.0 ps)                 of the lane clocks that capture each port group, so
                                      that the flow's hold repair sees them (15033e3); the
                                      ``pipe_phy_status`` catch register keeps its
                                      functional budget in the flow (f3c3b36)
clock slew at TT on 26 pins of the    the mux handshake flops are fixed in the two rows
mux handshake flops (139.9 ps)        above their gates, not 130 um away (15033e3)
``scan_out[0]`` and ``scan_out[1]``   every chain ends in a ``BUFx2`` beside its
without a port buffer                 ``scan_out`` port (15033e3)
rtl: 1,231 registers and 50 macro     synthesis without FSM recoding, which made the core's
inputs differing from the RTL         ``writeback_source`` (no reset) one-hot; the constant
                                      snapshot hold bit is listed under ``[[retimed]]``
                                      (9498d00)
gatesim: the errors run on the        a race in the partner model, which sent its damaged
synthesized netlist from one random   WACK at x4 below the header majority; the partner now
start                                 answers a WREQ before its own markers (b98489b)
ECO decided from a two-corner         the ECO stage measures each corner in a session of its
session, whose generated lane clocks  own, as sign-off does (0924a35)
mix the corners' latencies
====================================  =======================================================

Flow
----

The run took 3 h 14 min on 8 threads. Synthesis gave 59,915 cells (14,355 um2), the
placed database passed the floorplan check (19 of 19, utilization 48.3%, chains of 558 to
806 flops), and the clock-tree stage met setup (+5.8 ps after 17 buffers). Its hold repair,
now with the shift budgets, found 7,685 ends and ended after 12 minutes with RSZ-0064 at
-120.5 ps on ``u_link_ctrl.u_os_bus.u_acknowledge_sync.sync_first``, the generated-clock
artefact of two corners in one session that the second pass's record describes.

Global route found no overflow (M2 34.5%, M3 40.0% of their resource, 616,641 um). Its
repair found 865 hold ends and met the 10 ps margin at every end in 16 minutes, so the
shift paths that sign-off judges in ``scan_shift`` were repaired this time. The flow's
report after it gave setup +1.9 ps at SS (a scan input of an RX lane register) and hold
+9.6 ps at FF. Detailed routing took 64 minutes and ended with no violation (26,477, 4,414,
3,515, 234 and fewer on later passes), 506,964 um of wire and 817,392 vias.

========================  ===========  ===========  =============================================
stage                     setup (ps)   hold (ps)    note
========================  ===========  ===========  =============================================
clock tree, after repair  +5.8         -120.5       7,685 hold ends, RSZ-0064 on the artefact
global route, after       +1.9         +9.6         865 hold ends, all repaired
repair
routed, slow corner alone +25.3        +16.7        ECO stage's own measurement, extracted
routed, fast corner       +255.7       -0.7         one end: ``addr_in[0]`` of replay SRAM 3
alone
after the ECO             +10.8        +5.4         both corners, estimated wires for new nets
========================  ===========  ===========  =============================================

ECO
---

The ECO stage measured the extracted routed database at each corner in a session of its
own and found one hold miss at FF::

    u_tx_path.u_replay.g_macro[3].u_sram.u_macro/addr_in[0] (fakeram_256x128)  267.9  267.2   -0.7 (VIOLATED)

So it took the repair path for the first time. Its repair added 12 buffers on 11 slew
ends (with the 20% margin) and 7 hold buffers, touched 164 nets, destroyed every wire and
routed the whole block again from the global router's guides: 70 minutes for the stage,
ending with no violation (26,437 on the first pass), 507,150 um and 818,070 vias. The new
wires were not measured by the flow again. Sign-off's extraction is the measurement of
record. Fill, the final report and the merged GDS took 5 minutes.

The final database has 78,632 standard cells besides taps, fill and decaps: 18,821 hold
buffers (13,203 in full-3, the rest from the shift budgets), 730 clock buffers and 569
clock loads, 2,250 port buffers and 2,109 buffers of timing and slew repair. Utilization
is 48.3% placed (the specification's figure) and 53.3% routed; the SLVT share is 1.35%
(1,060 of 78,632 cells). ``runs/routed.png`` shows the result (M1 rails, M4 and M5).

Own checks
----------

The project's own checks ran on the final database beside the sign-off (the commands of
``make checks``, each with its own log). The floorplan check passes 19 of 19 on the placed
database and 18 of 18 on the final one (utilization printed, not judged); the SLVT share is
1.35%; the scan shift simulation flushes all 16 chains of the final netlist (11,345 flops,
558 to 806 a chain); the four-state reset simulation passes on the RTL and the final
netlist; the gate-level rate-change test passes on the final netlist (20 rate switches,
100,451 pulses at each mux output and forwarded clock, none under 0.500 ns; 17,628 design
and 18,986 partner flits delivered in order, none lost or duplicated); the link-reset runt
test passes. The clock report fails on one figure.

The clock report of the final database with its extracted parasitics, in ps:

==============================  ==========  ==========  ==========  ==========  ===========
figure                          SS, Gen6    SS, Gen5    FF, Gen6    FF, Gen5    target
==============================  ==========  ==========  ==========  ==========  ===========
TX insertion, latest sink       309.4       304.9       207.9       205.0       350
RX insertion, latest sink       293.3       290.3       194.7       192.7       350
lane skew, both trees           59.9        59.9        54.6        54.6        80
apb_clk insertion               229.0       229.0       169.7       169.7       350
PIPE RX registers, latest       281.7       278.7       183.3       181.3       290 / 576
``fl_tx_clk`` late arrival      173.5       167.8       109.3       105.6       180 / 110
``fl_rx_clk`` late arrival      168.7       164.6       100.9       98.4        180 / 110
flit-layer tree needed, TX      107.5       107.5       71.1        71.1        70-130 / 40-80
flit-layer tree needed, RX      120.2       120.2       83.8        83.8        70-130 / 40-80
==============================  ==========  ==========  ==========  ==========  ===========

Against full-3, the PIPE RX registers (293.6 ps) and ``fl_tx_clk`` (183.2 ps) now meet
their targets, lane skew rose from 44.0 to 59.9 ps within its 80 ps, and the RX flit-layer
tree at FF still needs 83.8 ps, 3.8 ps over its 40 to 80 ps window.

Sign-off
--------

The sign-off command ran in one piece on the final database (``signoff run
signoff/twinberry_l0p.toml -j12 --record``, 48 minutes), with the configuration of 20209f9
and an empty pending list, beside the own checks:

=============  ========  ==================================================================
check          result    figures and misses
=============  ========  ==================================================================
design         pass
bench          pass      18 of 18
coverage       pass      99.87% of lines, 99.41% of branches
mutants        pass      28 of 30, 19 of 20 in control (survivors: the OS strobe, the ALU's
                         SLT select and the partner-reset detector, argued in the
                         testbench's notes)
gatesim        pass      24 of 24, the errors run among them
rtl            pass      7 of 7 (8 of 36,133 compare points rest on 20,000 random cycles)
size, equiv,   pass
structure,
crossings
placement,     pass
macros, grid
routing, drc,  pass
lvs
parasitics,    pass
corners
power, ir      pass      62.75 mW on the workload at TT; IR drop 1.71% on VDD, 2.59% on VSS
electrical     pass      19 of 19, every ``scan_out`` port buffered
slack          fail      setup passes in every mode and corner (+18.5 ps at SS, func_g6),
                         functional hold everywhere, and shift hold on every end but one:
                         ``pipe_phy_status`` into its catch register, -140.6 ps (SS),
                         -116.6 ps (TT), -108.6 ps (FF)
clocks         fail      7 clock pins over the 60 ps slew limit at TT in every mode, worst
                         78.9 ps (``u_sequencer.u_apb_regs.memory_write_data[11]``); skew and
                         port skew pass
sdc,           pass
constrained,
exceptions
goals          pass      4 of 4
lock           n/a       the run's checkout had no lock folder beside it; ``signoff lock``
                         in the project's own checkout passes
=============  ========  ==================================================================

The run ended with ``SIGNOFF FAIL twinberry_l0p (not signed off): 25 passed; failed: slack,
clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Its
figures: setup slack +18.5 ps, hold slack -140.6 ps, 62.75 mW, 507,150 um of wire, 59,908
synthesized cells (``runs/signoff.csv``). With the six rows of ``signoff/pending`` for the
two misses, ``signoff run --only slack,clocks`` on the same database (45 minutes) gives both
checks OPEN, with a PARTIAL verdict as any ``--only`` run does.

Of the second pass's misses, shift hold on the 553 data-port ends, APB output hold in
shift, the ``scan_out`` buffers, the mux handshake flops' clock slew, the rtl comparison and
the gatesim errors run all pass now. Two misses remain, both with a known cause.

The hold miss is the one end that f3c3b36 took out of the flow's view. That commit gave
``pipe_phy_status`` its functional budget in the flow (300 ps from the pin), on the reading
that in shift its catch register sits on ``scan_clk``. It does not: the catch register is
clocked by ``pclk_g6`` in every mode, and sign-off's shift mode takes the port from
``pclk_g6``'s mean arrival (143.3 ps at SS), while the register's clock arrives at 342.1 ps
behind the 24 delay buffers of the pclk_g6 register branch::

    0.1433    0.1433 v input external delay
    0.0009    0.1442 v pipe_phy_status (in)
    ...
    0.0000    0.2255 v u_link_ctrl.u_phy_status_catch.seen$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)
    0.0002    0.3421 ^ u_link_ctrl.u_phy_status_catch.seen$_SDFFE_PN0P_/CLK (DFFHQNx1_ASAP7_75t_L)
             -0.1406   slack (VIOLATED)

The fix is a flow budget for this port in shift counted from the catch register's own clock
pin, 200 ps before it (the catch register lies 199 ps after the mean at SS, 155 at TT and
132 at FF), so that the tree's hold repair adds about 140 ps on the port's path. It was
written but not run, so it is not committed. The earlier flow budget of 0 at the pin asked
for 366 ps there and stalled the tree's hold repair at -252 ps, which a budget from the
mean's value should not.

The slew miss is on the apb_clk leaf net ``clknet_leaf_29_apb_root_clk``, which the flow
chose for both instruction memories' clock pins, 39 and 42 um from the net's nearest
register. Their long branches and pin load slow the net at TT, up to 78.9 ps at its
registers. In full-3 the leaves came out differently and no apb_clk pin was over. The fix
is a clock buffer of its own beside each macro's clock pin, driven from that leaf.

Not run on this database: the ``--release`` bars, and the drc deck beyond the 73 of 364
windows that the run drew.
