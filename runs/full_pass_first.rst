First full pass
===============

The first full pass (run ``full-1``) took the RTL of commit f02e13f, with the TX scheduler
that commit 5005373 later took in (then an uncommitted edit in the tree), through
synthesis, placement, clock trees, global and detailed routing and GDS, with the flow
scripts of commit 6a8cb0a. The routed-database ECO stage (7c7dc45) was left out for time. Its
netlist lacks the pclk_g6 mux status bits (6a8cb0a) and has ``DESKEW_DEPTH`` 4; the
default became 3 in 1f9e4b7. A second pass (``full-2``) of the final RTL, commit cc008c6,
carries the flow fixes that this pass called for.

Clock trees
-----------

The first attempt kept the lane mux control registers off the tree builder by the rule
that every register of a mux whose loads all lie in that mux is taken off the PHY clock
net and hung on its gate's clock net after the tree. Synthesis had merged the pclk_g6
reset synchronizer's first stage with a mux synchronizer stage, so that register fed lane
logic on the balanced tree from the early gate net, and hold repair stopped on it:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% | -224.949 | -111715.766 | u_g6_reset_sync.rst_n_sync$_DFF_P_/D
     3980 |       0 |     777 |            0 |    +2.4% | -190.781 |  -53406.859 | u_g6_reset_sync.rst_n_sync$_DFF_P_/D

The run was stopped. Flattened logic has no module prefix, so the rule now walks each
register's fanout through any logic, and a register that reaches a register outside the
two muxes on its own PHY clock stays on the tree (one of 27). The second attempt built 770
clock buffers and repaired the tree:

==========================  ==========================  ==================================
step                        before                      after
==========================  ==========================  ==================================
setup at SS                 WNS -117.7 ps, 224 ends     WNS +2.4 ps
hold, both corners          WNS -86.6 ps, 11,100 ends   WNS -62.5 ps (replay buffer write
                                                        data), 5,671 hold buffers, 31 min
==========================  ==========================  ==================================

Most hold ends were scan-shift inputs (``SI``), which the flow times with the scan
controls left free, and the replay buffer's write data. The macros hung on their nearest
register leaf were clocked after those registers by their pin load and the longer wire.

Global route
------------

Global route found no overflow on any layer (M2 34.6%, M3 40.0%, M7 0.24% of its
resource), 618,088 um of wire. The flow's repair at global route then took 22 minutes for
865 hold ends, again mostly the replay buffer's write data, with 2,875 more hold buffers.
After it, setup at SS had WNS +24.9 ps (``rx_lclk_g6``) and hold was met at both corners
(least +3.9 ps, FF).

The clock report (``make clock-report`` on the global-routed database) gave, in ps:

==============================  ==========  ==========  ==========  ==========  ===========
figure                          SS, Gen6    SS, Gen5    FF, Gen6    FF, Gen5    target
==============================  ==========  ==========  ==========  ==========  ===========
TX insertion, latest sink       361.2       329.2       237.1       215.7       350
RX insertion, latest sink       357.6       352.1       231.8       228.2       350
lane skew, both trees           45.7        68.6        42.4        55.0        80
apb_clk insertion               224.3       224.3       160.6       160.6       350
PIPE RX registers, latest       357.6       352.1       231.8       228.2       290 / 576
``fl_tx_clk`` early / late      305 / 351   276 / 316   189 / 216   170 / 193   120 to 180
``fl_rx_clk`` early / late      256 / 295   252 / 289   154 / 176   151 / 172   120 to 180
==============================  ==========  ==========  ==========  ==========  ===========

Three faults follow from it. Both trees miss the 350 ps insertion target at SS by up to
11 ps. The PIPE RX registers are clocked about 68 ps after the 290 ps that PIPE RX hold
allows, so hold repair puts delay on those inputs, as the plan foresaw. The forwarded
clocks leave at the registers' mean arrival, because the tree builder took each port's
output buffer as a sink of its lane tree, so the flit layer's own tree would clock its port
registers late by its whole insertion.

Fixes for the second pass:

- The forwarded clocks' output buffers leave the trees before they are built and are
  joined to the mux outputs afterwards, as ``BUFx12f_ASAP7_75t_SL`` beside each mux
  (4e8dfe3).
- Each macro clock pin was joined to the net one buffer above its register leaf, so that
  the macro would be clocked before the registers that write it (7c7dc45). In the second
  pass this made the write-data hold worse, not better: hold repair at the tree stopped
  with RSZ-0060 after 13,058 buffers at WNS -77.6 ps on
  ``u_tx_path.u_replay.g_macro[3].u_sram.u_macro/wd_in[21]``. The rule was taken back
  (cc008c6), and the second pass started again from synthesis of the final RTL. Why the
  earlier clock did not help was not found.

Four tree settings were tried on the placed database of this pass with the tree alone
(no repair), and the pclk_g6 latency over all registers read from a placement estimate at
SS:

=====================================================  ============  ============
settings                                               min (ps)      max (ps)
=====================================================  ============  ============
``BUFx12f``, default clusters (the flow's)             252.3         310.5
``BUFx16f`` and ``BUFx24``, clusters of 30             293.0         371.9
``BUFx12f``, clusters of 10 within 40 um               247.1         306.6
``BUFx8`` and ``BUFx12f``, clusters of 20 within 60 um 283.7         333.6
=====================================================  ============  ============

None gains more than 4 ps, against 11 ps missing, so the flow's settings stay and the
insertion target is listed as a miss.

Detailed route and GDS
----------------------

Detailed routing took 2 h 22 min on 8 threads beside other runs (28 GB at its peak) and
ended with no violation after four passes (25,558, 3,266, 2,402, 5, 0), with 493,706 um of
wire and 814,302 vias. The flow's report after it gave setup WNS +116.9 ps at SS and hold
-23.9 ps at FF (``u_link_ctrl.link_up``). Fill, the final report with extraction and the
merged GDS took 7 minutes. ``runs/routed.png`` shows the result (M1 rails, M4 and M5).

Sign-off
--------

The checks were run by group with ``--only``, side by side, on the final database, with
the configuration of the landing commit (its ``[[allow]]`` entries) and the RTL as
described above. Setup passes everywhere, with WNS +37.8 ps at SS in func_g6 and func_g5
and +359 ps in scan_shift.

=============  ========  ==================================================================
check          result    figures and misses
=============  ========  ==================================================================
size           pass
structure      pass      after the constant ``pipe_power_down`` bits were listed
equiv          pass      compared with scan_en and test_mode at 0
gatesim        pass      24 of 24 runs on the synthesized and final netlists
placement      pass
macros         pass
grid           pass
lvs            pass      metal traced to the cells' pins; the kit has no LVS deck
power          pass      63.9 mW on the workload, 28.5 mW of it the macros' stated power
ir             pass      1.92% (13.5 mV)
parasitics     pass
corners        pass
slack          fail      hold -31.3 ps (func modes, scan_in ports, 10 ends); -265 ps
                         (scan_shift, 643 ends); output hold in scan_shift
electrical     fail      slew over 320 ps on about 100 pins, worst 377 ps; 16 scan_in
                         ports without a buffer
crossings      fail      284 crossings with no entry
routing        pass      no marker, open or short
drc            fail      power grid via stacks: 2,806 V6 spacing, 122 M6 width
rtl            fail      outputs match; 1,270 registers and 59 memory inputs differ over
                         random cycles (run again with the scheduler that was synthesized)
=============  ========  ==================================================================

The scan_shift hold misses come from the flow: it times and repairs hold in the functional
modes, with the test controls free, but in shift the port budgets start at 0 ns against
scan_clk at the pin while the flops are clocked about 300 ps later. They need hold repair
in shift too. The own checks on the routed database: the floorplan check passes 18 of 19
items and fails utilization (54.3% against its 48% to 52% window for the placed design),
the SLVT share is 1.40%, and the scan shift simulation flushes 256 pattern bits through
every one of the 16 chains (11,889 flops, 557 to 806 a chain) with none wrong.

Second pass at the clock tree
-----------------------------

The second pass (cc008c6) met setup (+2.8 ps) and hold (+10.0 ps) at the tree with 9,537
hold buffers. Its clock report, with placement parasitics, in ps:

==============================  ==========  ==========  ==========  ==========
figure                          SS, Gen6    SS, Gen5    FF, Gen6    FF, Gen5
==============================  ==========  ==========  ==========  ==========
TX insertion, latest sink       341.0       337.4       223.9       221.9
RX insertion, latest sink       315.1       310.8       199.8       197.1
lane skew, both trees           56.5        57.2        56.0        56.0
apb_clk insertion               222.7       222.7       158.8       158.8
PIPE RX registers, latest       315.1       310.8       199.8       197.1
``fl_tx_clk`` late arrival      213.4       208.7       130.2       127.6
``fl_rx_clk`` late arrival      203.8       198.4       123.6       120.4
flit-layer tree needed, TX      110.5       110.5       72.8        72.8
flit-layer tree needed, RX      111.5       111.5       73.7        73.7
==============================  ==========  ==========  ==========  ==========

The forwarded clocks now leave about 110 ps ahead of the port registers' mean arrival
(309 ps at SS), inside the flit layer's window of 70 to 130 ps. Their arrival at the pins
is over the 180 ps that *Twinberry-L0P clocking* states, which was derived from a mean
register arrival of about 250 ps.

Global route of the second pass found no overflow (605,798 um, M2 33.6%, M3 39.9%), and
its repair took 2 minutes for 22 hold ends with 21 buffers, against 22 minutes and 2,875
buffers in the first pass. After it, setup WNS was +4.5 ps at SS (``tx_lclk_g6``) and hold
was met at both corners (least +10.2 ps, FF). Its detailed routing was stopped 20 minutes
in, to leave the machine to the last CI run; it is the next step.
