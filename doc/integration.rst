Twinberry-L0P integration
=========================

Twinberry-L0P is one x8 root port's link-width and rate-change engine, a hard block with
its signal pins on M4 and M5 and its supply pins on M9. You place it with its north edge
toward the flit layer, its south edge toward the PHY's PIPE interface and its west edge
toward the SoC's APB fabric. The east edge has no pins. The ports and registers are
specified in *Twinberry-L0P interface*, the floorplan in *Twinberry-L0P floorplan* and the
clocks in *Twinberry-L0P clocking*.

Figures marked full-9 come from the routed database of release 1.2 (run record *Release
1.2*) and from its sign-off. Release 1.3 (run full-10, run record *Incremental ECO*) is that
database with 7 hold buffers that the ECO stage added and routed on 14 nets; its pins,
outline, clock tree, clock figures, drop and power equal full-9's within 0.1 ps and 0.01
mW, so the full-9 figures below stand for it, and ``make views`` builds the views from it.

Outline
-------

The die is 257.472 um by 130.68 um (33,646 um2), and the core inside it is 253.152 um by
126.36 um, inset by 2.16 um on every side. Coordinates below are in micrometres from the
lower-left corner of the die with the block in R0.

Place the block in R0 or MY, so that its north edge faces the flit layer. In MY the APB
edge faces east, and every x coordinate below becomes 257.472 - x.

Pins
----

Every signal pin is a rectangle that reaches the die edge, 0.024 um by 0.084 um on M5 at
the north and south edges and 0.084 um by 0.024 um on M4 at the west edge. Pins stand at
least 0.096 um apart, centre to centre. The table gives each group's pins as placed in
full-9, from the centre of the first pin to that of the last, along x on the north and
south edges and along y on the west edge.

=====  =====  ========================================================  ====  =================
edge   layer  group                                                     pins  placed (um)
=====  =====  ========================================================  ====  =================
north  M5     ``fl_rx_data``, ``fl_rx_valid``, ``fl_rx_ready``          514   56.08 to 132.11
north  M5     ``fl_rx_clk``, ``fl_ack_valid``, ``fl_ack_nak``,          14    133.16 to 134.41
              ``fl_ack_seq``, ``fl_tx_clk``
north  M5     ``fl_tx_valid``, ``fl_tx_ready``, ``fl_tx_backlog``       10    142.38 to 143.24
north  M5     ``fl_tx_data``                                            512   153.42 to 247.12
south  M5     ``pipe_rx_``                                              552   52.24 to 134.03
south  M5     ``pclk_g6``, ``pclk_g5``                                  2     143.82 to 143.92
south  M5     ``pipe_rate``, ``pipe_phy_status``                        2     144.20 to 144.30
south  M5     ``pipe_tx_``, ``pipe_power_down``                         568   146.22 to 246.73
west   M4     ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``,    35    22.86 to 26.12
              ``scan_out``
west   M4     ``link_rst_n``, ``apb_rst_n``, ``apb_clk``, ``apb_``      89    61.16 to 69.61
=====  =====  ========================================================  ====  =================

Inside a group the pins keep the order of the pin script (``flow/pins.tcl``). The PIPE
groups run from lane 0 at the west end, each lane's data word followed by its per-lane
bits. ``fl_rx_data`` runs in slices of 64 bits from bit 0 at the west end, and
``fl_tx_data`` in quarters of 128 bits, each above the replay macro that holds it. The
clock and reset pins stand at these centres:

===============  =====  =====  ==================
pin              edge   layer  centre (um)
===============  =====  =====  ==================
``pclk_g6``      south  M5     x = 143.820
``pclk_g5``      south  M5     x = 143.916
``fl_rx_clk``    north  M5     x = 133.164
``fl_tx_clk``    north  M5     x = 134.412
``apb_clk``      west   M4     y = 61.356
``scan_clk``     west   M4     y = 23.052
``link_rst_n``   west   M4     y = 61.164
``apb_rst_n``    west   M4     y = 61.260
===============  =====  =====  ==================

Routing over the block
----------------------

The block uses M1 to M7 for its own signals and M8 and M9 for its power mesh. Route no
signal on M8 or M9 over the block.

One M7 track in three is left free over the whole block for your fabric routes. M7 is
vertical, with tracks at x = 0.016 + 0.064k, and the reserved tracks are those at
x = 0.144 + 0.192n for n = 0 to 1,340, 1,341 tracks in all, each over the full height of
the die. The block has no wire, via or supply shape on them. In full-9 the floorplan check
found all 1,341 blocked and no supply shape on or beside them, and the final layout has no
signal wire or via landing on them. Place the block so that its M7 tracks fall on your M7
track grid, and over the block route on the reserved tracks only. Inside the block they
are held free by routing obstructions, which belong to the block's flow and are not meant
to appear in its abstract.

Power
-----

The VDD and VSS pins are the M9 straps of the block's mesh. Each is 1.6 um wide and runs
over the core height, from y = 2.151 to y = 128.529. Each net has 11 straps at a pitch of
23.04 um, and the two nets alternate every 11.52 um.

=====  =====  ==========  =====  =================================
net    layer  width (um)  pins   strap centres (um)
=====  =====  ==========  =====  =================================
VSS    M9     1.6         11     x = 6.16 + 23.04k, k = 0 to 10
VDD    M9     1.6         11     x = 17.68 + 23.04k, k = 0 to 10
=====  =====  ==========  =====  =================================

Connect to them by continuing your M9 straps across the block at the same positions, or
from the layer above. The block's own grid runs down through M8, M6 and M5 straps to the
M1 and M2 rails, as *Twinberry-L0P floorplan*, section 'Power grid', describes.

The block's static drop is limited to 3% per rail, measured from its M9 pins. In full-9
sign-off found 1.63% on VDD and 1.75% on VSS on the simulated workload. The drop of your
grid down to these pins adds to the block's, so the chip's budget must cover the sum.

Clocks
------

===============  =====  ===========  ==================================================================
pin              dir    period (ns)  what the block needs or gives
===============  =====  ===========  ==================================================================
``pclk_g6``      in     1.0          64 GT/s lane clock from the PHY
``pclk_g5``      in     2.0          32 GT/s lane clock from the same PLL as ``pclk_g6``
``apb_clk``      in     5.0          asynchronous to the lane clocks
``scan_clk``     in     10.0         scan shift only
``fl_tx_clk``    out    1.0 or 2.0   TX lane clock for the flit layer, ``scan_clk`` in scan shift
``fl_rx_clk``    out    1.0 or 2.0   RX lane clock for the flit layer, ``scan_clk`` in scan shift
===============  =====  ===========  ==================================================================

``pclk_g6`` and ``pclk_g5`` must run whenever ``link_rst_n`` is high and through each lane
reset, because the lane-clock muxes need both to switch and to reset. The PIPE budgets
count from the edge of the PHY clock at the block's pin, so time the PHY's data against
the clock as it arrives there. ``apb_clk`` must run during ``apb_rst_n`` and whenever the
firmware runs. ``scan_clk`` can be stopped outside scan shift. Tie ``test_mode`` and
``scan_en`` low in functional use.

The flit-layer and APB budgets count from the mean arrival of the port's clock over the
block's registers, and sign-off holds the port registers close to that mean. In full-9
the clock report found the mean over the flit-layer port registers at 270.1 ps (SS) and
174.0 ps (FF) on ``tx_lclk_g6``, and 275.5 ps and 178.6 ps on ``rx_lclk_g6``. The
``apb_clk`` tree reaches its registers 146.2 to 167.9 ps (SS) and 88.5 to 107.5 ps (FF)
after the edge. Each figure counts from the edge at the clock's input pin. The flit layer's tree must bring its own registers to the
arrival of the block's flit-layer port registers, so it needs an insertion from the
forwarded-clock pin equal to that arrival less the arrival at the pin (*Twinberry-L0P
clocking*, section 'Forwarded clocks'). The targets below are those of that section, and
the figures are those of the clock report on full-9 with extracted parasitics, at Gen6.
Gen5 gives the same figures or lower ones. For each run the report also solves the
section's four checks for the window of the flit layer's tree insertion, and the target
must lie inside it.

=========================================================  ===========  ===========  ======================
figure                                                     target SS    target FF    full-9, SS / FF (ps)
                                                           (ps)         (ps)
=========================================================  ===========  ===========  ======================
arrival at ``fl_tx_clk`` after the ``pclk`` edge           121 to 196   85 to 119    155.4 to 182.6 /
                                                                                     96.7 to 111.6
arrival at ``fl_rx_clk`` after the ``pclk`` edge           112 to 184   79 to 112    143.0 to 168.2 /
                                                                                     87.5 to 101.2
difference between the two forwarded clocks                20 at most   15 at most   13.4 / 9.8
insertion of your TX tree, with the window it must meet    68           46           window 33.9 to 82.8 /
                                                                                     34.6 to 54.9
insertion of your RX tree, with the window it must meet    87           58           window 52.7 to 101.6 /
                                                                                     49.1 to 69.1
=========================================================  ===========  ===========  ======================

Each target lies inside its window in full-9. A tree that would bring your registers to
the block's mean arrival would need 101.0 ps (TX) and 119.9 ps (RX) at SS, and 69.9 and
84.2 ps at FF, which lie above the windows, so build to the targets. *Twinberry-L0P
clocking*, section 'Forwarded clocks', gives the reason and the remedy by hold delay.

The forwarded clocks stop low for up to about 12 ns during a rate change and for up to
about 10 ns when ``link_rst_n`` falls at Gen5, and carry ``scan_clk`` in scan shift. No
transfer is due on the flit ports at those times, because the block stops new flits before
a rate change and holds its ports idle in reset.

Constraints by mode
-------------------

The block is signed off in three modes, each with its own constraint file in ``sdc/``.

==============  =======================  =================================================================
mode            ``test_mode``,           what the constraints hold
                ``scan_en``
==============  =======================  =================================================================
``func_g6``     0                        The main mode. Each mux output carries a generated clock of each
                                         PHY clock (``tx_lclk_g6``, ``tx_lclk_g5``, ``rx_lclk_g6``,
                                         ``rx_lclk_g5``), each forwarded-clock port two more
                                         (``fl_tx_clk_g6`` and so on), and the two rates are physically
                                         exclusive. The flit-layer budgets are taken on the Gen6 lane
                                         clocks and the PIPE budgets on ``pclk_g6`` at its pin.
                                         Paths between ``pclk_g6`` and the Gen5 lane clocks, which the
                                         mode never selects, are held to 2 ns with no hold check. Each chain's ``scan_in`` and ``scan_out`` are timed on
                                         the clock of the chain's domain.
``func_g5``     0                        As ``func_g6``, with the flit-layer budgets on the Gen5 lane
                                         clocks and the PIPE budgets on ``pclk_g5``, so each budget keeps
                                         its share of the 2 ns period, and paths between ``pclk_g5`` and the
                                         Gen6 lane clocks held to 2 ns. ``pipe_phy_status`` stays on ``pclk_g6``.
``scan_shift``  1                        The g6 and g5 gates of both muxes are held off, so ``scan_clk``
                                         reaches the lane registers through the muxes and the
                                         sequencer through the APB root's scan clock mux. ``pclk_g6``
                                         still clocks the PHY status catch register and the mux
                                         control flops. The forwarded clocks are generated from
                                         ``scan_clk`` (``fl_tx_clk_scan``, ``fl_rx_clk_scan``).
                                         ``pipe_phy_status`` has 0 to 40% of the ``pclk_g6`` period
                                         from that clock's mean arrival, and every other data port 0
                                         to 40% of the scan period from ``scan_clk``'s mean arrival.
==============  =======================  =================================================================

In the functional modes the flit-layer and APB ports have 40% of the period each way,
counted from the mean arrival of their clock. The ``pipe_rx_`` inputs and
``pipe_phy_status`` are valid from 30% to 45% of the period after the PHY clock edge at the
block's pins, and the ``pipe_tx_``, ``pipe_rate`` and ``pipe_power_down`` outputs are due
40% before it. These budgets name the PHY clock itself, so the pin buffer and the lane-clock
mux (about 98 ps at SS) count against the block. The figures in picoseconds are in
*Twinberry-L0P clocking*, section 'Port budgets'.

Every mode also holds the following:

- the four port clocks at the periods above, with a setup uncertainty of 3% of each
  period and a hold uncertainty of 10 ps;
- a derate of 5% early and late on cells and nets, and 10% on the SRAM macros, whose timing
  view is typical only;
- ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output;
- a bound of 1 ns, without clock latency and without a hold check, between the sequencer's
  clock (``apb_clk``, or ``scan_clk`` in shift) and the lane clocks, because every such
  crossing goes through a synchronizer or a held bus;
- a bound of 1 ns from ``link_rst_n`` and ``apb_rst_n`` to every register, without a hold
  check, because both are synchronized in every domain.

The files in ``sdc/`` measure mean clock arrivals with procedures of the sign-off
installation, so they can be read only beside it. For your own timing, take the
stand-alone constraints of the hand-off views below, in which those references are
resolved.

Hand-off views
--------------

You build the views from the routed database of the release run with ``make -j4 views``,
which writes them to ``build/views/``, and check them with ``make -j4 views-check``. To
build the views of another run, give its results folder as ``VIEWS_RESULTS`` and an output
folder as ``VIEWS_DIR``. ``scripts/views/README.rst`` describes each view, how it is
written and what its check holds.

==============  ==============================================================================
view            content
==============  ==============================================================================
GDS             the full layout, with each SRAM macro as its outline only
LEF             the abstract of the block
Liberty         one timing model for each mode (``func_g6``, ``func_g5``, ``scan_shift``) at
                each corner, with the latest clock-to-output delays, and its early twin with
                the earliest
netlist         the final Verilog netlist, with scan chains, clock trees and buffers
SPEF            the parasitics extracted from the routed layout
SDC             one stand-alone constraint file for each mode
==============  ==============================================================================

Read the LEF with the kit's technology LEF, and the GDS in place of the block's abstract
when you stream out the chip. Each Liberty model holds one mode at one corner
(``lib/twinberry_l0p_MODE_CORNER.lib``), so load the model of the mode and corner that you
time. Each SDC in ``sdc/`` stands alone and sources nothing, and its reference pins and
mean arrivals are plain values of the slow corner. The PIPE budgets have no reference pin and count from
the PHY clock's edge at the block's pin. The SPEF holds the kit's one extraction
corner and serves every corner. The figures of the view checks are given in the release
record in ``runs/``.

Read each model for maximum delays and its early twin
(``lib/twinberry_l0p_MODE_CORNER_early.lib``) for minimum delays, in OpenSTA with
``read_liberty -max`` and ``read_liberty -min``, and time the top with propagated clocks:
the clock-to-output delays count from the clock's edge at the block's pin, and with an
ideal clock OpenSTA takes the block's insertion delay out of them. Each output table is
timed at each of its loads with the block's parasitics, so it holds the wire from the
driver to the pin; the forwarded clocks' drivers stand about 140 um from their pins, and
``fl_tx_clk`` has a transition of 98.5 ps in flat timing of full-10 at SS with the
constraints' 5 fF. The models carry no derates: apply your own.

Estimated models
----------------

The SRAM macros are the kit's stand-ins (``fakeram_256x128`` and ``fakeram7_256x32``). The
kit ships no layout for them, so the GDS holds only their outlines, and the chip must
supply the memories that take their place. They have only a typical timing view, which the
block times with a 10% derate at every corner. Every SS and FF figure for a path through a
macro is therefore an estimate, and so is every model arc that passes through one.

The macros' power is only what the stand-in Liberty views and their stated power give,
3.5 mW for each ``fakeram_256x128`` and 0.4 mW for each ``fakeram7_256x32``, 15.2 mW for
the seven. The block's power and drop figures are therefore estimates too.

Resets
------

``link_rst_n`` resets the lane side and ``apb_rst_n`` the sequencer and its registers.
Both are asynchronous, active low, and synchronized inside the block. Hold each low, with
the clocks above running, for at least the width given in *Twinberry-L0P specification*,
section 'Resets' (20 ns for ``link_rst_n``, 15 ns for ``apb_rst_n``). Shorter pulses may be
missed by the synchronizers.

============================  ===============================================================
condition                     what you see at the ports
============================  ===============================================================
``link_rst_n`` low            ``fl_tx_ready`` and ``fl_rx_valid`` low. Every lane in P0 with
                              ``pipe_tx_elec_idle`` high, ``pipe_tx_data_valid`` low and
                              ``pipe_tx_data`` zero. ``pipe_rate`` at Gen6. The lane clocks
                              and forwarded clocks run on ``pclk_g6``, after a pause of up
                              to about 10 ns if the link was at Gen5.
                              ``IRQ_STATUS.link_reset`` is set and ``LINK_CTRL`` returns to
                              its reset value. APB accesses go on as usual.
after ``link_rst_n`` rises    The lane reset ends 18 or 19 lane cycles after ``link_rst_n``
                              rises (two synchronizer stages and 16 counted cycles). The TX
                              then holds all lanes in electrical idle for 128 lane cycles
                              and trains at x8, and the lanes leave idle at the 149th or
                              150th lane clock edge after the rise. ``fl_tx_ready`` stays
                              low until the link is up.
``apb_rst_n`` low             Every APB access ends at once with ``apb_pready`` high and
                              ``apb_pslverr`` set. ``apb_irq`` is low. The core halts.
                              Traffic, width, rate and the clock select are unchanged.
after ``apb_rst_n`` rises     The APB side leaves reset within three ``apb_clk`` cycles.
                              Registers are at their reset values except ``LINK_CTRL``,
                              the ``WIDTH_CMD`` and ``OS_TX`` data, and the lane-side values
                              in ``REPLAY_STATUS``, ``RX_DROPS``, ``UTIL_TX`` and
                              ``UTIL_RX``, which only ``link_rst_n`` resets. The core stays
                              halted, and both memories keep their contents.
============================  ===============================================================

The partner's reset shows as electrical idle on all active RX lanes, after which the block
returns the link to x8 and sets ``IRQ_STATUS.partner_reset``.

Firmware
--------

The link comes up at Gen6 x8 without the firmware, since reset, electrical idle and
training are done in hardware. Width and rate changes, the width policy's requests and the
return to Gen6 after a partner reset need the firmware running on the sequencer.

After power-up the instruction memory holds no program. Load it over APB as follows:

1. Release ``apb_rst_n``. The core is halted (``SEQ_CTRL.run`` is 0).
2. Write the image to the instruction memory, word i at byte address 4i (512 words at
   most, from 0x0000 to 0x07FC).
3. Read the words back if you want to check the load. The instruction memory can be
   accessed only while the core is halted, and an access at any other time ends with
   ``apb_pslverr``.
4. Set ``IRQ_ENABLE`` for the events you want on ``apb_irq``.
5. Write 1 to ``SEQ_CTRL.run``. The core starts at address 0, reads ``LINK_STATUS``,
   completes or abandons any change that was under way, and reports the idle state in
   ``FW_STATUS``.

Send commands through ``FW_MAILBOX`` from then on. An APB reset halts the core but leaves
the program in place, and writing 1 to ``SEQ_CTRL.run`` restarts it without a reload. To
load another image, write 0 to ``SEQ_CTRL.run`` first.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 100
MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` high. No chain leaves its clock
domain. Chains 0 to 2 hold the ``apb_clk`` domain, chains 3 to 11 the RX lane domain and
chains 12 to 15 the TX lane domain. In full-9 the chains hold 11,393 flops, 558 to 806 a
chain, and the scan shift simulation flushed all 16 on the final netlist. The flit layer's
test mode must accept ``scan_clk`` on the forwarded clocks during scan shift.

What is open
------------

Release 1.3 (full-10, *Incremental ECO* run record) passes sign-off in every mode at SS, TT
and FF. These items bear on integration:

- Hold at FF is +3.2 ps at worst, in ``scan_shift`` at ``apb_paddr[5]``, and +5.2 ps in the
  functional modes (release 1.2: +0.4 ps at a replay macro's address pin, which rests on
  the macro's typical view). A top level that clocks the block later than its model
  assumes will need hold repair on its side.
- The Liberty models and their early twins carry no derates, and their setup and hold are
  single values for an ideal input edge (``scripts/views/README.rst``).
- The SRAM macros are stand-ins with a typical view only, so every figure through them is
  an estimate (section 'Estimated models').
