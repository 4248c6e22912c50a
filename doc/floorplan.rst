Twinberry-L0P floorplan
=======================

The floorplan follows the data flow. Flit beats enter on the north edge and lane words
leave on the south edge. The TX path therefore runs north to south through the replay
macros in the east, and the RX path runs south to north through the middle. The sequencer
sits in the west beside its APB pins, and its three macros fill the north-west corner,
where the edge has no pins. The two lane-clock muxes and the PHY clock pins meet on the
south edge between the RX and TX lane groups.

The sketch is not to scale. Boxes 0 to 3 are the replay macros, I0 and I1 the sequencer's
instruction macros and D its data macro. The APB, scan and reset pins are on the west
edge. Sizes and positions are in the tables below.

.. code-block:: text

           fl_rx_ pins            fl_ack_, fl_*_clk           fl_tx_ pins
     +--------------+------------------------+-+-----------------------------------+
     | +--+ +--++-+ |  egress buffer         | |  ingress register                 |
     | |I0| |I1||D| |                        | |  +---+    +---+ +---+    +---+    |
     | |  | |  || | |  destriper             | |  | 0 | ch | 1 | | 2 | ch | 3 |    |
     | +--+ +--++-+ |                        | |  |   |    |   | |   |    |   |    |
     |  RV32I,      |                        | |  +---+    +---+ +---+    +---+    |
     |  registers   |  deskew FIFOs          | |  restriper, PIPE TX register      |
     +--------------+------------------------+-+-----------------------------------+
                         pipe_rx_ pins     RX mux, pclk, TX mux      pipe_tx_ pins

Coordinates are in micrometres from the lower-left corner of the die. The core is inset
by 2.16 um (eight rows) on each side, which leaves room for pin access outside the rows.

Size
----

The outline follows from the cell area measured at placement, held at 50% utilization.
Utilization counts standard cells (taps included, fill excluded) plus macros over the core,
at placement. The standard-cell area was measured at each stage of the flow as follows.

==========================================  ===============  ==========  ==========
stage                                       standard cells   area (um2)  run
==========================================  ===============  ==========  ==========
placement before the RTL freeze, with taps                   9,141       place-v5
synthesis of the frozen RTL, before scan    59,908           7,820       full-4
placement, with scan flops and taps         59,134           8,768       full-4
routed, with clock trees and hold buffers   78,632           10,368      full-4
==========================================  ===============  ==========  ==========

The cell counts leave out the taps (4,669). The synthesized area is the synthesis report's
14,355 um2 less the 6,536 um2 that the macros' Liberty views declare. The placed and routed
areas are those of the floorplan check on each database. The macros take 6,671 um2.

=========  ======================  =====  ==============  ==========
use        macro                   count  size (um)       area (um2)
=========  ======================  =====  ==============  ==========
replay     ``fakeram_256x128``     4      16.72 x 84.00   5,617.9
sequencer  ``fakeram7_256x32``     3      8.36 x 42.00    1,053.4
total                                                     6,671.3
=========  ======================  =====  ==============  ==========

The outline was fixed from the placements of the complete RTL before the freeze (run
record *First placements at 1 GHz*). With place-v5's 9,141 um2 of cells the core needs
(9,141 + 6,671) / 0.5 = 31,624 um2, and a 2:1 core of that area is 251.5 um by 125.7 um.
The core was made a little larger than that, 468 rows (126.36 um) by 4,688 sites
(253.152 um), or 31,988 um2 with an aspect of 2.003, which reaches 50% at 9,323 um2 of
cells. The die adds a ring of 2.16 um on each side and is 257.472 um by 130.68 um
(33,646 um2). Its width is exactly 4,023 M7 tracks, so the pattern of reserved tracks
(below) ends whole at both edges. Sign-off holds the die to this outline by the goal
``die_area_um2`` of at most 33,647 um2. The outline is the one declared at the RTL freeze
(*Twinberry-L0P specification*, section 'RTL freeze').

The frozen RTL places in less area. In full-4 its 8,768 um2 of cells and the macros fill
48.3% of the core, inside the check's window of 48% to 52%. With the clock trees and the
repair buffers the routed design reaches 53.3%. The placed design holds 11,345 scan flops
in the 16 chains.

The plan counted 3,400 hold buffers, about five on each of the 678 macro inputs, because
the macros need about 50 ps of hold at all corners and the write data of the replay macros
comes straight from the input pins. The routed database of full-4 holds 18,821 hold
buffers, besides 730 clock buffers, 2,250 port buffers and 2,109 buffers of timing and
slew repair (run record *Third full pass*). Their breakdown by cause is in the run record
*Closure pass*, section 'Hold buffers': the replay macros' write data, which comes straight
from ``fl_tx_data``, and the PIPE RX inputs hold most of them. After the closure changes the
routed database of full-10 holds 11,896 (16.0% of its 74,322 standard cells).

Regions
-------

The region widths were set from the plan's estimate of each region's cells and have been
kept since. At placement in full-4 the cells fill 34.6% of the 25,317 um2 that the macros
leave free in the core. The RX carries more logic than the plan estimated (4,360 um2) and
the TX less (2,940 um2), so the RX is the densest region, as the table shows. The cell
areas are those of the cells placed in each region, by the centre of each cell.

===========  ================  ==========  ==========  ========  ===========================================
region       x (um)            cells       macros      density   content
                               (um2)       (um2)
===========  ================  ==========  ==========  ========  ===========================================
sequencer    2.16 to 52.16     1,653       1,053       31%       APB, reset and scan pins on the west edge,
                                                                 the three macros in the north-west corner,
                                                                 RV32I, registers and the link controller's
                                                                 crossings
RX           52.16 to 142.16   5,226                   46%       PIPE RX port registers and deskew FIFOs
                                                                 along the south edge, destriper in the
                                                                 middle, egress buffer and ``fl_rx_``
                                                                 registers along the north edge
TX           142.16 to 255.31  1,889       5,618       22%       ``fl_tx_`` pins and ingress register along
                                                                 the north edge, the replay macros, the beat
                                                                 register in the macro channels, restriper
                                                                 and PIPE TX register along the south edge
===========  ================  ==========  ==========  ========  ===========================================

The density is the cell area over the region's area outside the macros. The ACK capture,
the ``fl_ack_`` pins and the forwarded clocks sit on the boundary between RX and TX, where
the ACK crosses from rx_lclk into the replay buffer.

Macros
------

Every macro keeps its signal pins on one long edge (M4) and its supply pins as horizontal
M4 stripes. The macros are therefore placed unrotated (R0 or MY), so that the vertical M5
straps cross their supply pins, and each pin edge faces a channel of logic.

===============  ===========  =================  ==========  ===================
instance         orientation  lower left         pins face   beat bits held
===============  ===========  =================  ==========  ===================
replay 0         MY           148.364, 32.400    east        127:0
replay 1         R0           180.096, 32.400    west        255:128
replay 2         MY           206.860, 32.400    east        383:256
replay 3         R0           238.592, 32.400    west        511:384
instruction 0    MY           2.160, 86.496      east
instruction 1    R0           20.564, 86.496     west
data             MY           28.924, 86.496     east
===============  ===========  =================  ==========  ===================

The floorplan script finds the macros by master and places them from the core's edges.
The positions are those of full-4, where the macro placement command has moved each
macro up onto the M4 track grid by less than one track. Rows and the power grid keep 2 um
from every macro edge.

The replay macros form two facing pairs around two channels of 15.012 um, with 10.044 um
between the pairs and the east pair against the east edge of the core. The beat register
is placed in the lower half of each channel, beside the read pins, which lie in the lower
36.6 um of each pin edge. The read takes 218 ps in the typical-only model and 240 ps with
its 10% derate. With the beat register beside the read pins the wire stays within about
10 um, and the rest of the cycle goes to the register's input multiplexer. The write
data, addresses and enables enter the channels from the north.

The replay macros stand 30.24 um above the south edge of the core and 12.12 um below its
north edge. The south band is the larger, because it holds the byte multiplexer and the
PIPE TX register. Because each lane takes every eighth byte of the beat at x8, these wires
run east to west across the whole TX width. The band gives about 630 M4 and 470 M6 tracks
against at most 512 wires crossing any vertical cut.

The two instruction macros face each other around a 10.044 um channel that holds the fetch
multiplexer. The data macro stands back to back with instruction 1, with its pins toward
the load and store logic to the east.

Pins
----

The pin script gives each group a span on its edge, and within it an equal part to each
PIPE lane and each 64-bit slice of the flit buses, from lane 0 at the west end, with
``fl_tx_data`` in quarters of 128 bits above the replay macro that holds each. The pin
placer packs the pins of each part at 0.096 um, every second track. It may use M3 or M5 on
the north and south edges and M4 or M6 on the west edge, and in full-4 it put every pin on
M5 (north and south) or M4 (west). The east edge has no pins. The shares below are
counted at the 0.048 um pitch of M4 and M5, and the pins as placed are listed in
*Twinberry-L0P integration*, section 'Pins'.

=========================================================  =====  ================  ====  ======  =====
group                                                      edge   span (um)         pins  tracks  share
=========================================================  =====  ================  ====  ======  =====
``fl_rx_data``, ``fl_rx_valid``, ``fl_rx_ready``           north  52.16 to 132.16   514   1,667   31%
``fl_ack_``, ``fl_rx_clk``, ``fl_tx_clk``                  north  132.16 to 141.16  14    188     7%
``fl_tx_valid``, ``fl_tx_ready``, ``fl_tx_backlog``        north  142.16 to 146.16  10    83      12%
``fl_tx_data``                                             north  146.16 to 253.31  512   2,232   23%
``pipe_rx_``                                               south  52.16 to 138.16   552   1,792   31%
``pclk_g6``, ``pclk_g5``                                   south  140.16 to 144.16  2     83      2%
``pipe_rate``, ``pipe_phy_status``                         south  144.16 to 146.16  2     42      5%
``pipe_tx_``, ``pipe_power_down``                          south  146.16 to 253.31  568   2,232   25%
``scan_``, ``test_mode``                                   west   6.16 to 26.16     35    417     8%
``apb_``, ``apb_clk``, ``link_rst_n``, ``apb_rst_n``       west   30.16 to 78.16    89    1,000   9%
=========================================================  =====  ================  ====  ======  =====

In all, 1,050 pins use 20% of the north edge, 1,124 use 21% of the south edge and 124 use
5% of the west edge. The west pins stay below the sequencer macros, which block M1 to M4
above y = 84.5 um including their keep-out.

Routing layers
--------------

Signals route on M2 to M7, and clocks on M4 to M7. M8 and M9 carry only the power grid.

M7 is vertical, with a pitch of 0.064 um and tracks centred at x = 0.016 + 0.064k. One
track in three is reserved over the whole block for the SoC's fabric routes, namely the
tracks centred at x = 0.144 + 0.192n. Of the die's 4,023 M7 tracks, 1,341 are reserved.
After the power grid is built, the floorplan covers each reserved track with a routing
obstruction one track wide and as tall as the die, and the power grid lands its M7 vias
only between reserved tracks (below). The other 2,682 M7 tracks, two thirds of the
layer, remain for signals, less the short via landings of the power grid. The
obstructions keep the block's own router off the reserved tracks. They must be left out of
the abstract LEF, where they would close the same tracks to the SoC.

The known risk here is the TX beat bus, which runs north to south past the replay macros.
About 1,100 long wires cross the TX region in that direction (512 from the ingress
register to the beat register, the write data into the channels, addresses and control).
The region offers about 2,240 M5 tracks after the straps, about 1,100 usable M7 tracks
and 1,290 M3 tracks outside the macros. The bus takes about a quarter of that vertical
capacity. In full-4 the global router found no overflow (M2 at 34.5% and M3 at 40.0% of
their resource), and detailed routing ended with no violation.

Power grid
----------

=========  ==========  =================================  ===========  ====================
layer      direction   use                                width (um)   pitch per net (um)
=========  ==========  =================================  ===========  ====================
M1, M2     horizontal  follow-pin rails on each row       0.018        0.54
M5         vertical    straps, also over the macros,      0.12         5.76
                       joining their M4 supply pins
M6         horizontal  straps                             0.288        5.4
M7         vertical    via landings only
M8         horizontal  mesh                               1.6          21.6
M9         vertical    mesh and the block's supply pins   1.6          23.04
=========  ==========  =================================  ===========  ====================

The M9 straps are the block's VDD and VSS pins, and the two nets alternate every 11.52 um.
M8 connects to M5 through stacked vias wherever they cross, and each stack lands on M7.
The M5 straps are centred midway between the two free M7 tracks of a group of three, and
their pitch is 30 groups (5.76 um), so every landing stays between reserved tracks. VSS
straps lie 0.576 um east of VDD straps on M5. The M8 straps lie in the gaps between M6
straps, so that the M6 landings of the stacks touch no M6 strap of the other net.

Two kit details need care in the grid script. Give the via connections through M6 and M7,
and between M8 and M9, an explicit cut pitch, because pdngen's default breaks the DRC
deck's via spacing. Set the resistance of M8 and M9 from the extraction rules before the
flow's drop analysis, because the platform gives them none.

IR drop
-------

Static IR drop is limited to 3% of the supply per rail, which is 21 mV at the typical
corner (0.70 V) where it is judged. The drop is estimated at the highest current density
in the block, over the replay macros. The macros count 3.5 mW each for ``fakeram_256x128``
and 0.4 mW each for ``fakeram7_256x32``, 15.2 mW in all. With the standard cells
estimated at about 30 mW at x8 and Gen6, the block draws about 45 mW, or 64 mA per rail.
Over the replay macros the density is about 5 uA/um2, of which 3.6 comes from the macros
themselves.

=========================================  ======================================  =========
path                                       basis                                   drop (mV)
=========================================  ======================================  =========
M9 straps                                  fed along their length as pins          0.0
M8 straps between M9 straps                1.6 um at 0.4 ohm/sq, 23.04 um apart    1.8
stacked vias from M8 to M5                 about 16 cuts a level                   1.1
M5 straps between M8 straps                0.12 um at 0.46 ohm/sq, 21.6 um apart   6.5
stacked vias from M2 to M5                 one cut a level                         0.7
M1 and M2 rails between M5 straps          5.76 um apart                           0.3
total                                                                              10.4
=========================================  ======================================  =========

The estimate is 10.4 mV, 1.5% of the supply, against 21 mV. Most of it is in the narrow
M5 straps, which carry the current of the replay macros 10.8 um at most to the nearest M8
strap. The margin covers a power of about twice the estimate. The limit applies to the
block's grid, measured from its M9 pins.

The sign-off figure, from the simulated workload and extracted parasitics, replaces this
estimate. In full-4 the block drew 62.75 mW at the typical corner on the workload, and the
drop was 12.0 mV (1.71%) on VDD and 18.1 mV (2.59%) on VSS. The macros enter these
figures with their stated power, so both are estimates.

Checks on the placed design
---------------------------

The floorplan check in CI holds the placed design to this document. Utilization must lie
within two points of 50% on the placed database. Every macro must have the orientation and
position above, and each pin must lie on its edge inside its group's span. No signal shape
may lie on M8 or M9, and no shape of any kind on a reserved M7 track. In full-4 the check
passed all 19 items on the placed database and all 18 on the final one, where utilization
is printed and not judged.

The scan balance rule was seen to fail on a bad input made by
``tests/floorplan/unbalance_chains.tcl`` from the placed database of run ``full-3``, which
moves the first 100 flops of chain 4 to the end of chain 3 (both RX): the check then
printed ``scan balance: lengths 558 to 816, mean 709.2, longest at most 806 (...): FAIL``
and ended with 18 passed and 1 failed, while the chains item still passed.
