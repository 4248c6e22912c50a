Twinberry-L0P clocking
======================

The lane logic runs on two lane clocks, tx_lclk and rx_lclk. Each is the output of a
glitch-free mux beside its PIPE pin group that selects pclk_g6 (1.0 GHz) or pclk_g5 (500
MHz) from the PHY, or ``scan_clk`` in scan test. Each mux output is the root of one lane
tree, and the two trees are balanced to each other, so paths between tx_lclk and rx_lclk
(the ACK into the replay buffer, for example) are timed as synchronous. The sequencer and
registers run on ``apb_clk``, which is asynchronous to the lane clocks and keeps running
while they switch. The flit layer receives the lane clocks on ``fl_tx_clk`` and
``fl_rx_clk``.

The SDC clocks and their periods are listed in *Twinberry-L0P specification*, section
'Clocks'.

Modes
-----

Each mode has an SDC of its own, which defines all the clocks of the specification, so
that each clock is timed in each mode wherever it reaches a register.

============  ===========  ==========  ===============================  ==========================
mode          test_mode    select      lane registers clocked by        excluded
============  ===========  ==========  ===============================  ==========================
func_g6       0            Gen6        tx_lclk_g6, rx_lclk_g6           g5 and scan inputs of
                                                                        both muxes
func_g5       0            Gen5        tx_lclk_g5, rx_lclk_g5           g6 and scan inputs
scan_shift    1                        ``scan_clk`` through the third   g6 and g5 inputs
                                       input of each mux
============  ===========  ==========  ===============================  ==========================

``func_g6`` is the main mode. In both functional modes pclk_g6 and pclk_g5 still clock the
control flops of their mux inputs, and pclk_g6 clocks the sticky ``pipe_phy_status`` flag.
In ``scan_shift`` the ``apb_clk`` root also takes ``scan_clk``, through a scan clock mux,
and all clock gates are held open by their test enables.

Each mux output carries two generated clocks, one from each PHY clock, and each forwarded
clock port carries two more with the mux output as master (``fl_tx_clk_g6`` and so on).
The inactive input is excluded by case analysis that holds its clock gate's enable at 0.
Hold no gate's enable or test enable at 1 in the flow's constraints. OpenSTA passes no
rising edge through an ASAP7 ICG held that way, which would leave its registers untimed
and unrepaired. The flow's SDC therefore leaves ``test_mode`` and ``scan_en`` free, and
only the sign-off modes hold them by case analysis. The two generated clocks on each mux
output are created only after clock-tree synthesis, because the tree builder stops on a
pin that carries two.

Lane-clock mux
--------------

Each mux is built from kit cells behind a wrapper (``l0p_clock_mux``), and its cells and
control flops are placed by script beside its PIPE group and fixed. Three ICG cells gate
pclk_g6, pclk_g5 and ``scan_clk``, and an OR3 joins their outputs. Because the ICG latches
its enable while the clock is low, an enable that changes just after a rising edge starts
or ends the gated clock on a whole pulse.

The g6 and g5 enables come from flops on pclk_g6 and pclk_g5, in a break-before-make
handshake in which the g6 side hands the output to the g5 side by a request and a grant.
Each side synchronizes the select bit (``LINK_CTRL.clk_sel``) through two flops of its
clock, and sees the other side's signals through two more.

- To Gen5, the g6 side turns its enable off when it sees the select change. The g5 side
  raises a request, the g6 side grants it once its own enable is off, and the g5 side
  turns its enable on when it sees the grant.
- To Gen6, the g5 side drops its request and its enable. The g6 side withdraws the grant
  only after it has seen both low, and then turns its enable on.

Each side sees a changing select at its own time, so the grant and not the select decides
which side may run, and the two enables are not on together. All four enables are reported
to the link controller, which shows them in ``LINK_STATUS``. ``test_mode`` enables the scan input and
forces both functional enables off. The control flops and the first stage of each
synchronizer are kept off the scan chains.

A switch to Gen5 takes about 15 ns from the select reaching the muxes, and the mux output
stays low for about 12 ns of it. A switch back to Gen6 takes about 10 ns with the output
low for about 4 ns. The two muxes synchronize the select separately and can switch a cycle
apart, which is why the ACK transfer is frozen during a rate change.

``link_rst_n`` is synchronized in each mux on pclk_g6 and on pclk_g5. While it is low the
g6 side wants the output whatever the select, and the g5 side drops its request and its
enable through the D inputs of its flops on pclk_g5, so the g5 clock stops after a whole
pulse. At Gen6 the lane clocks therefore run on through the reset. At Gen5 they stop after
a whole g5 pulse and restart on pclk_g6 within about 10 ns of ``link_rst_n`` falling. In
both cases the lane domains receive their synchronous reset from running clocks, provided
``link_rst_n`` stays low for the minimum given in *Twinberry-L0P specification*, section
'Resets'.

The per-lane clock gates (8 on TX, 8 on RX) stop the lane logic of shed lanes. They are
kit ICG cells whose test enable holds them open in scan shift.

Clock trees
-----------

The insertion delay from the PHY pins through the mux to the flops must stay at or below
350 ps at SS, and the same limit applies to ``apb_clk``. The lane trees are budgeted by
stage as follows.

==============================  ==================================  ==============
stage                           cells                               budget at SS
                                                                    (ps)
==============================  ==================================  ==============
input buffer at the pclk pin    buffer                              20
lane-clock mux                  ICG and OR3                         70
per-lane clock gate             ICG                                 50
tree                            buffers, wires on M5                160
total                                                               300
==============================  ==================================  ==============

The 50 ps left under the limit are the margin for the estimate. Registers that no lane
gate stops (ingress, replay control and the other common logic) get the gate's delay from
the tree instead, and all lane registers aim at the same arrival.

The skew over both mux outputs taken together, between the earliest and the latest lane
register of either tree, must stay at or below 80 ps at all corners. At SS the lane
registers therefore arrive between about 220 ps and 300 ps. Sign-off also holds the
registers on port paths within 5% of the period (50 ps at Gen6) of the mean arrival of
their clock.

The tree is built with the clock wire resistance of M5 (about 19 ohm/um) instead of the
platform's default of 51 ohm/um, which otherwise overestimates insertion. Clock cells (mux
cells, gates and tree buffers) may be SLVT, since there are fewer than a thousand of them.
The clock pins of the macros are detached before the tree is built and joined to the
register tree afterwards (the replay macros to tx_lclk, the sequencer macros to the
``apb_clk`` tree), so that the tree builder does not put them on a separate macro tree.

The ``apb_clk`` path has an input buffer, the scan clock mux and a separate tree, about
250 ps in all at SS.

The slew at every register clock pin must stay at or below 60 ps at TT, which is where
sign-off judges it. The macros' clock pins are held to their own Liberty limit instead
(227 ps). A leaf net that also feeds a macro clock pin far from its
registers is the usual cause of a miss. In the third full pass the ``apb_clk`` leaf
``clknet_leaf_29_apb_root_clk`` carried both instruction memories' clock pins, and 7
registers on it reached up to 78.9 ps at TT.

Clock report
------------

``scripts/clock_report.sh`` (``make clock-report``) measures the built trees. It runs one
OpenROAD session for each corner and mode, because OpenSTA mixes the corners' latencies in
a generated clock when several corners are loaded. The corners are ``slow``, ``fast`` and
``typ``. Each reads the Liberty files that the flow's configuration gives for it: the slow
and fast lists of the flow, and for ``typ`` the platform's TT files of the flow's Vt
flavours with the macros' views. You can choose corners and modes, for example:

.. code-block:: text

   scripts/clock_report.sh --odb build/flow/results/asap7/twinberry_l0p/base/4_cts.odb \
       --corner typ --mode func_g6 --jobs 3 --work /tmp/clkrep --report-only

On a database without detailed routing the wires are estimated from placement, with the
clock wires on M5 as the clock tree step sets them. A routed database is read with the
SPEF beside it or extracted once. Every figure is printed with its limit. By default the
report exits with 1 when a figure misses its limit. With ``--report-only`` it exits with 0
on misses, so that a flow step can print the figures and go on, but a crash, a missing
file, a figure that cannot be measured or a session whose summary does not match its
figures still fails. ``--work`` moves the logs from ``build/clkrep``.

The clock-pin slew appears as ``clock_slew_max_ps`` (registers, judged at ``typ`` only)
and ``clock_slew_macro_max_ps`` (macros, printed only), each with its worst pin and net.
Placement estimates read low on slew. On the clock tree database of the third full pass
the worst register was already the one that sign-off found, but at 65.6 ps with one pin
over, against 78.9 ps with 7 pins over on the routed database with its SPEF.

PIPE RX hold
------------

The PIPE ports are timed against the PHY clock edge at the block's pclk pins, and RX data
is valid from 300 ps after that edge at Gen6. A port register whose clock arrives L after
the pin edge sees hold with the clock late by 5% and the data early by 5%:

.. code-block:: text

   300 + 0.95 * d  >=  1.05 * L + t_hold + 10

Here d is the delay from the ``pipe_rx_`` pin to the register's D input (the input buffer
and a short wire, about 10 ps at SS), t_hold is the hold time of ``SDFHx1`` at SS (about
-5 ps), and 10 ps is the hold uncertainty. This gives L <= (290 + 9.5 + 5) / 1.05. The
clock must therefore reach the RX port registers by about 290 ps at SS. Without the input
buffer and the negative hold time the bound is 276 ps.

Note that this hold check is tightest at SS. The PHY's 300 ps does not scale with the
corner while the tree does, and at FF the arrival is about 0.6 of its SS value. At Gen5
the data is valid from 600 ps and the bound is about 570 ps.

The RX port registers sit beside the RX mux on the south edge, where the tree is shortest.
If the routed tree still brings them later than 290 ps, delay cells (``HB1xp67`` to
``HB4xp67``, about 20 ps to 50 ps each at SS) are to be inserted on the ``pipe_rx_``
inputs. The flow frees the HB cells from the platform's dont-use list (``*xp*``) for hold
repair alone (``HOLD_CELLS`` in ``flow/cts.mk``), so the hold repair places them there as on
every other hold end. Setup on these inputs has about 700 ps to spare and can take the
added delay.

The 290 ps bound takes the short input path above. In full-10 the ``pipe_rx_`` inputs are
longer, because the flow's hold repair of the shift budgets put ``BUFx2`` hold buffers on
them (five beside the input buffer at the worst end). The table gives the worst RX hold in
``func_g6`` from full-10's own sign-off and from sign-off's timing group
(``signoff run --only timing``) on the same routed database with the pin-referenced
budgets of fce7774.

==========================================  ========  ========
PIPE budgets counted from                   SS (ps)   FF (ps)
==========================================  ========  ========
the generated lane clock at the mux output  +237.0    +235.7
the pclk pin                                +119.9    +172.8
==========================================  ========  ========

The worst end is ``pipe_rx_data[408]`` into lane 6's ``in_data[24]`` at SS and
``pipe_rx_data[7]`` into lane 0's ``in_data[7]`` at FF. At Gen5 (``func_g5``, SS) the
worst RX hold fell from +537.0 to +423.9 ps.

At SS the data reaches D 124.8 ps after the 300 ps window opens, and the register's clock
arrives at 288.8 ps. The old reference started the window 97.3 ps later, at the mux
output, and gave 19.8 ps of reconvergence credit on the shared clock path, which the
pin reference no longer has.

Port budgets
------------

The PIPE budgets count from the PHY clock edge at the block's pclk pins. All other budgets
count from the mean clock arrival at the port registers. Inputs arrive the stated time
after the edge, and outputs are due the stated time before the next edge. The minimum
input delay is 0 for all ports except the PIPE inputs.

=========================================================  =========  ============  ============
ports                                                      clock      func_g6 (ps)  func_g5 (ps)
=========================================================  =========  ============  ============
``pipe_rx_`` inputs, valid window                          pclk       300 to 450    600 to 900
``pipe_phy_status``, valid window                          pclk_g6    300 to 450    300 to 450
``pipe_tx_``, ``pipe_rate``, ``pipe_power_down`` outputs   pclk       400           800
``fl_tx_data``, ``fl_tx_valid``, ``fl_tx_backlog`` inputs  tx_lclk    400           800
``fl_tx_ready`` output                                     tx_lclk    400           800
``fl_rx_ready``, ``fl_ack_`` inputs                        rx_lclk    400           800
``fl_rx_data``, ``fl_rx_valid`` outputs                    rx_lclk    400           800
``apb_`` inputs and outputs                                apb_clk    2,000         2,000
``scan_`` ports and ``test_mode``                          scan_clk   4,000         4,000
=========================================================  =========  ============  ============

Here pclk is ``pclk_g6`` in ``func_g6`` and ``pclk_g5`` in ``func_g5``, the clock on the
port itself. The generated lane clocks start at the mux outputs, which the pin buffer and
the mux put about 98 ps after the pin at SS, so a PIPE budget on them would hand that
delay to the block. The lane registers also carry the generated clocks of the rate that the
mode does not select. Against the selected rate's PHY clock they would be timed as a
synchronous crossing (at Gen5, a 900 ps input delay against a 1 ns Gen6 capture), so in
each functional mode the paths between the selected rate's PHY clock and the other rate's
lane clocks are held to one Gen5 period (2 ns, ``-ignore_clock_latency``) with no hold
check, as a crossing. Every such path is timed as a synchronous one in the other mode.
Three other forms were tried. A false path that named the 1,100 PIPE ports made each later
mean-arrival budget of the constraints several times slower to compute. A false path
between the clocks left a crossing without a bound, which sign-off's constrained check
fails. A logically exclusive clock group did not stop OpenSTA from timing the paths. ``scan_shift`` keeps its PIPE budgets on ``scan_clk``.

In ``scan_shift`` all ports have 4,000 ps each way against ``scan_clk``, except
``pipe_phy_status``, which has 400 ps against ``pclk_g6``, and the forwarded clocks, which
are clocks generated from ``scan_clk`` on their ports. The flow's own constraints carry
the scan ports' functional budgets beside those on ``scan_clk``, the functional window of
``pipe_phy_status`` (its catch register is on pclk_g6 in every mode and on no chain), and
after the tree a copy of ``scan_clk`` through each mux, so that its hold repair covers the
shift paths between registers. After the tree ``scan_clk``
itself clocks only the sequencer's registers in the flow, so the data ports' shift budgets
are taken there from the mean arrival of the registers that capture each group, moved by
the distance to the mean over all registers that sign-off takes in shift, with margin.

============================================================  ==============  =========================
ports                                                         flow reference  minimum against it (ps)
============================================================  ==============  =========================
``pipe_rx_``, ``fl_rx_ready`` and ``fl_ack_`` inputs          RX lane copy    -25
``fl_tx_data``, ``fl_tx_valid`` and ``fl_tx_backlog`` inputs  TX lane copy    -10
``apb_`` outputs and ``scan_out``                             ``scan_clk``    -100 (held 100 ps longer)
============================================================  ==============  =========================

In the third full pass the RX lane registers' mean arrival lay 22.9 ps (SS) and 14.8 ps
(FF) after the mean over all registers in shift, the TX lanes' 3.3 and 2.4 ps, and the
sequencer's 90.2 and 59.0 ps before it. The offsets above keep 8 to 10 ps of margin at
FF, where shift hold binds. The scan inputs of the RX and TX chains take the same
references and offsets, while those of the sequencer's chains stay on ``scan_clk``. Taken
from ``scan_clk``'s own mean, the data ports' shift budgets left the hold repair at the
tree with 11,078 ends that did not converge in the second full pass.

In the functional modes ``pipe_phy_status`` keeps its pclk_g6 budget at Gen5, because it
is caught on pclk_g6 in both modes. ``link_rst_n`` and ``apb_rst_n`` are asynchronous and
are synchronized inside the block.

At Gen6 the PIPE TX outputs leave the PIPE register with 1000 - 400 - 30 = 570 ps for the
late clock (1.05 x 300 = 315 ps), the clock-to-output delay and the path to the pin, which
leaves about 200 ps for the output path.

Forwarded clocks
----------------

``fl_tx_clk`` and ``fl_rx_clk`` are tapped at the mux outputs, ahead of the lane gates and
the tree, and each is driven to its pin by one ``BUFx12f`` placed beside its mux. Both pins
sit on the north edge at the boundary between RX and TX, straight north of the muxes, and
each wire is about 125 um long. The TX buffer is LVT and the RX buffer SLVT. With SLVT on
both, ``fl_tx_clk`` left the block about 2 ps too early at FF for the TX tree target below. During a rate change the forwarded clocks stop low for up to about 12 ns and
resume at the new rate. In ``scan_shift`` they carry ``scan_clk``.

The flit-layer port budgets count from M, the mean clock arrival at the block's port
registers of each direction. Data into the block may change at the pins from M to M + 0.4 T
after the edge, and data out of the block changes there from M to M + 0.6 T, where T is the
lane period. The flit layer's own port registers see the clock at A + I, where A is the
arrival at the forwarded-clock pin and I is the insertion of the flit layer's tree from
that pin. Each direction has ports both ways (``fl_tx_data`` in and ``fl_tx_ready`` out,
``fl_ack_`` in and ``fl_rx_data`` out), so I must meet four checks on the flit layer's
side. Its clock is early or late by the pin's early and late arrival (A_e, A_l) and by 5%
of I, and its data paths by 5% either way:

.. code-block:: text

   hold into the block       A_e + 0.95 (I + q)  >=  M
   hold in the flit layer    M + 0.95 p  >=  A_l + 1.05 I + t_hold + 10
   setup into the block      A_l + 1.05 (I + Q)  <=  M + 0.4 T
   setup in the flit layer   M + 0.6 T + 1.05 P + t_setup + 0.03 T  <=  A_e + 0.95 I + T

Here q and Q are the flit layer's shortest and longest delay from its clock pin to a pin of
the block, p and P the same from a pin of the block to its register's D input, and 10 ps
and 0.03 T are the hold and setup uncertainties. The flit layer is taken to be built like
the block. Each input of the block is driven by a ``BUFx4_ASAP7_75t_L`` (the driver that
the block's constraints assume) behind a ``DFFHQNx1_ASAP7_75t_L``, and each output feeds a
``BUFx4_ASAP7_75t_L`` in front of the capturing ``DFFHQNx1_ASAP7_75t_L``, with no hold
delay on either path. The kit's Liberty gives these values at 5 fF, 15 ps input slew and
20 ps clock slew.

======  ========  ========  ========  ============  =============
corner  q (ps)    Q (ps)    p (ps)    t_hold (ps)   t_setup (ps)
======  ========  ========  ========  ============  =============
SS      86.8      91.0      29.3      18.4          11.3
TT      62.3      64.0      21.5      13.5          6.5
FF      46.8      49.0      17.0      11.0          3.6
======  ========  ========  ========  ============  =============

The two hold checks bound I, and the setup checks lie more than 250 ps beyond them at Gen6
and further at Gen5. With the routed arrivals of the third full pass in ``func_g6`` the
windows for I are as follows.

=========  ======  ========  ========  ========  ===============  ========
direction  corner  A_e (ps)  A_l (ps)  M (ps)    window for I     M - A
                                                 (ps)             (ps)
=========  ======  ========  ========  ========  ===============  ========
TX         SS      147.5     173.5     268.0     40.0 to 89.5     107.5
RX         SS      143.3     168.7     276.2     53.1 to 101.8    120.2
TX         FF      94.6      109.3     173.0     35.7 to 56.0     71.1
RX         FF      87.3      100.9     177.9     48.6 to 68.7     83.8
=========  ======  ========  ========  ========  ===============  ========

M - A (with A midway between A_e and A_l) is the tree that would put the flit layer's
registers at the block's mean. It lies above the window by 15 ps at FF and by 18 ps at SS
in both directions, so the RX figure of 83.8 ps at FF is outside, and so are the other
three. At that insertion the flit layer's short input path misses hold, because its
buffer is shorter than the register's hold time, the 10 ps uncertainty and the derates
together. The forwarded clock's buffer chain cannot close this gap. A faster or slower
chain moves A, and M - A and the window move with it, apart from 5% of the change. The gap
is closed only by hold delay, either about 20 ps in front of the flit layer's registers,
or in the block by holding ``fl_tx_ready``, ``fl_rx_data`` and ``fl_rx_valid`` about 20 ps
past M (a hold budget of -20 ps on those 514 outputs, with hold buffers on their paths).
Without either, the flit layer clocks its port registers before M, as the targets below
do. Its paths from the block's outputs then give up that lead from their 400 ps, and its
paths into the block gain it.

The flit layer's tree is one set of cells, so its insertion at FF is its insertion at SS
times the tree's own ratio r of FF to SS delay. In the third full pass the block's clock
paths had ratios from 0.60 (the ``fl_rx_clk`` chain) to 0.74 (the ``apb_clk`` tree), and
0.66 to 0.67 for the lane trees. For every r in that range, an insertion at SS of 59.5 to
75.7 ps (TX) or 80.9 to 92.9 ps (RX) falls inside the windows at both corners. The targets
for the flit layer's trees are the middle of those ranges, taken to FF with the lane
trees' ratio of 0.67. The pin windows then follow from the two hold checks with I at its
target and M as routed:

.. code-block:: text

   A_e  >=  M - 0.95 (I + q)
   A_l  <=  M + 0.95 p - t_hold - 10 - 1.05 I

===================================================  ===========  ===========
target                                               SS (ps)      FF (ps)
===================================================  ===========  ===========
insertion of the flit layer's TX tree from the pin   68           46
insertion of the flit layer's RX tree from the pin   87           58
``fl_tx_clk`` arrival, early to late                 121 to 196   85 to 119
``fl_rx_clk`` arrival, early to late                 112 to 184   79 to 112
difference between the two forwarded clocks          20 at most   15 at most
===================================================  ===========  ===========

The targets are the same in both rate modes, since the path has the same cells. The pin
windows hold only while M stays where the third full pass put it, so the clock report
(``make clock-report``) also solves the four checks with each run's own M and arrivals
(``fl_tx_flit_tree_min_ps``, ``fl_tx_flit_tree_max_ps`` and the RX pair) and fails when a
tree target falls outside that window. It prints M - A as ``fl_tx_flit_insertion_ps`` and
``fl_rx_flit_insertion_ps`` without a limit. A flit layer with other port cells or with
hold delay on its port paths gets its windows from the same four checks with its own q,
Q, p and P. The block's Liberty model carries the routed delay from ``pclk_g6`` or
``pclk_g5`` to the forwarded-clock pins, and the flit layer builds its trees to the
targets from it.

Replay macro clock
------------------

The four replay macros (``fakeram_256x128``) take their write data (``wd_in``) straight
from the ``fl_tx_data`` pins through the input buffers. Those inputs have a minimum input
delay of 0 from the TX registers' mean clock arrival, and each macro input needs 50 ps of
hold, so the macro clock must reach the macro well before the TX registers' mean for the
write data to need no hold delay. Every picosecond that it is later costs hold buffers on
512 data bits. The macro clock arrival C is bounded as follows. The figures are full-10's
routed database in ``func_g6``: register arrivals from sign-off's timing at SS and FF, the
macros' arrivals and paths from an OpenSTA session on ``6_final.odb`` with its SPEF at FF,
and the clock report. Arrivals are the mean of the early and late arrival from the pclk
pin, as the clock report takes them.

==========================================  ==============  ==============
bound or figure (full-10)                   SS (ps)         FF (ps)
==========================================  ==============  ==============
lane registers, earliest to latest          253.3 to 298.1  153.8 to 203.7
TX port registers' mean                     270.1           174.0
replay macros                               up to 300.5     182.1 to 204.8
lane skew of 80 ps, window for C            218.1 to 333.3  123.7 to 233.8
C for write data without hold delay                         about 103
==========================================  ==============  ==============

The lane skew counts the macros as sinks, so C can be no earlier than 80 ps before the
latest lane register. The hold bound comes from ``fl_tx_data[5]`` into ``wd_in[5]`` of
macro 0 at FF: the data reaches the pin 21.5 ps after the port's reference edge through
its input buffer, and the check needs the late macro clock (199.3 ps) plus 50 ps of hold
and 10 ps of uncertainty, less 10 ps of common path. Without its six hold buffers the
path misses by 81.7 ps, so the macro clock must move about 82 ps earlier, to about 103 ps.
That lies 21 ps below the FF skew window. The SS window binds harder, since the TX tree
keeps a ratio of about 0.63 from SS to FF: a macro at 218.1 ps at SS sits at about 138
ps at FF, about 35 ps after the hold bound, or two to three ``BUFx2`` on each bit at FF.

The setup checks allow far more. The earliest write setup into a replay macro at SS
(``fl_tx_data`` at 40% of the period, 50 ps macro setup) has 144.0 ps of slack, so C may
move 144 ps earlier before write setup binds. The read (218 ps access, 10% derate, into
the beat register) only gains from an earlier clock. Its slack was 634.1 ps at FF in the
same session; it was not measured at SS. The window for C is therefore the skew window,
and a register ahead of the write data would be needed to remove the rest. That register
moves each write one cycle later. In the worst case of *Twinberry-L0P specification*,
'TX pipeline' (a flit accepted at the NAK's edge) the first replay read then waits one
cycle more, and the x8 bound becomes 8 cycles at both rates against the limit of 7. The RTL
is therefore left as it is.

The flow keeps each macro on a buffer of its own, driven from the net above its nearest
register's leaf. A trial that tapped the macro buffers higher on the TX tree, aiming 80 ps
less 15 ps of margin before the latest lane register, brought the macros from 330.8 to
352.6 ps down to 285.0 to 291.7 ps at SS on full-10's placement, but spread the lane
registers from 293.4 to 346.9 ps to 275.2 to 369.0 ps (placement estimate), over the 80 ps
lane skew, so it was not taken. The remaining hold delay on the write data is budgeted as
hold cells (``HB4xp67``, freed for hold repair), each worth two to three ``BUFx2``.

Lane words into the destriper
-----------------------------

The destriper copies the 512 bits of lane words into its ``data`` register with no logic
between them, so the hold of that copy rests on the register's clock-to-output delay of
about 31 ps at FF. The words hang on the lane gates' subtrees and the data registers on
the ungated RX tree. The two part at the mux output, so the check gets common-path credit
only for the pin buffer and the mux. The ungated tree also starts with a delay buffer
(``delaybuf_2_pclk_g6``) that the tree builder put in to balance it against the gated
subtrees. Sign-off's worst such path in full-10 (``func_g6`` at FF) is:

==========================================  ==========
part of the check                           ps
==========================================  ==========
``g_lane[2]`` ``word[35]`` clock (launch)   146.5
clock-to-output and one hold buffer         52.3
``data[163]`` clock (capture)               187.2
common-path credit                          -8.5
uncertainty and hold time                   14.9
slack                                       +5.2
==========================================  ==========

On average the data registers were clocked 9.6 ps after the words at FF and 2.9 ps at SS,
but the late leaves of the ungated tree meet the early leaves of the lane subtrees about
40 ps apart. The class took 1,080 hold buffers on 491 ends in the closure run. The clock
tree stage sees little of it, because its placement estimate puts the data registers
about 13 ps before the words at SS.

The fix has to move the destriper side and leave the lane subtrees as they are, because
they also clock the PIPE RX port registers under the bound of 'PIPE RX hold'. A trial gave
each parent buffer of the data registers' leaves a twin up to two levels higher on the
ungated tree, but a floor tied to the macros' window kept seven of the eight twins where
they were, and the trial had no effect. The class is left to hold repair, which now takes
the hold cells.

Pulse width
-----------

The gate-level rate-change test runs the final netlist at zero delay and fails on any
pulse narrower than 500 ps, high or low, at either mux output. The duty-cycle distortion
of the real cells (about 6 ps at SS through the OR3) is judged instead by the pulse-width
slack of the timing check at all corners.
