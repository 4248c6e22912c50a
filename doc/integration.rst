Twinberry-L0P integration
=========================

Twinberry-L0P is one x8 root port's link-width and rate-change engine, a hard block of
254.34 um by 129.06 um with its supply on M8 and M9. You place it with its north edge
toward the flit layer, its south edge toward the PHY's PIPE interface and its APB edge
(west in R0) toward the SoC's APB fabric. The opposite edge has no pins. The ports and
registers are specified in *Twinberry-L0P interface*, the floorplan in *Twinberry-L0P
floorplan* and the clocks in *Twinberry-L0P clocking*.

Hand-off views
--------------

The Makefile builds the views from the routed database of the release run.

==============  ==============================================================================
view            content
==============  ==============================================================================
GDS             the full layout, with the kit's standard cells merged in and each SRAM
                macro as an empty cell of its LEF size
LEF             the abstract, with the outline, signal pins on M3 to M6, supply pins on M9,
                and obstructions that leave the reserved M7 tracks open
Liberty         one timing model for each mode (``func_g6``, ``func_g5``, ``scan_shift``) at
                each corner (SS, TT, FF), nine files in all
netlist         the final Verilog netlist, with scan chains, clock trees and buffers
SPEF            the parasitics extracted from the routed layout
SDC             one constraint file for each mode, as used for sign-off
==============  ==============================================================================

Each Liberty model is written in a session that loads only its corner. With several
corners loaded, the fast model receives the slow clock-to-output delays, which would hide
hold misses in the chip. The models are written from an SDC without ``set_driving_cell``,
because the model writer adds the clock port's driver to each arc (about 25 ps).

The SRAM macros are the kit's stand-ins (``fakeram_256x128`` and ``fakeram7_256x32``). The
kit ships no layout for them, so the GDS holds only their outlines, and the chip must
supply the memories that take their place. They also have only a typical timing view,
which the block times with a 10% derate. Every figure in the SS and FF models for a path
through a macro is therefore an estimate.

Placement and routing over the block
------------------------------------

Place the block in R0 or MY, so that its north edge faces the flit layer.

The block uses M1 to M7 for signals and M8 and M9 for power. One M7 track in three is left
free over the whole block for the SoC's fabric routes. The reserved tracks are listed in
*Twinberry-L0P floorplan*, section 'Routing layers', in the block's coordinates. Place the
block so that its M7 tracks fall on your M7 track grid. The reserved tracks then fall on
yours, and over the block you route on them only. The block has no pin or via on them.
Inside the block they are held free by routing obstructions, which the LEF leaves out.

Route no signal on M8 or M9 over the block, since its power mesh uses both.

Power
-----

The VDD and VSS pins are the full-height M9 straps of the block's mesh, at the positions
given in *Twinberry-L0P floorplan*, section 'Power grid'. Connect to them by continuing
your M9 straps across the block at the same positions, or from the layer above.

The block's static drop is held to the limit in *Twinberry-L0P floorplan*, section 'IR
drop', measured from its M9 pins. The drop of your grid down to those pins adds to it and
must come out of the chip's share of the total.

Clocks
------

``pclk_g6`` and ``pclk_g5`` come from the same PHY PLL and enter on the south edge between
the two PIPE groups. Both must run whenever ``link_rst_n`` is high and through each lane
reset, because the lane-clock muxes need both to switch and to reset. The PHY's data must
be timed against the clock as it arrives at the block's pins, since the PIPE budgets count
from that edge.

``apb_clk`` must run during ``apb_rst_n`` and whenever the firmware runs. ``scan_clk`` is
used only in scan shift and can be stopped otherwise. Tie ``test_mode`` and ``scan_en``
low in functional use.

The flit layer runs on the forwarded clocks ``fl_tx_clk`` and ``fl_rx_clk``. Build its
tree so that its registers see the clock at the block's mean arrival, as described in
*Twinberry-L0P clocking*, section 'Forwarded clocks'. The forwarded clocks stop low for up
to about 12 ns during a rate change, stop for up to about 10 ns when ``link_rst_n`` falls
at Gen5, and carry ``scan_clk`` in scan shift. No transfer is due on the flit ports at
those times, because the block stops new flits before a rate change and holds its ports
idle in reset.

Resets
------

``link_rst_n`` resets the lane side and ``apb_rst_n`` the sequencer and its registers.
Both are asynchronous, active low, and synchronized inside the block.

Hold ``link_rst_n`` low for at least 40 ns and ``apb_rst_n`` low for at least 20 ns, with
the clocks above running. Shorter pulses may be missed by the synchronizers.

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
                              and trains at x8. ``fl_tx_ready`` stays low until the
                              link is up.
``apb_rst_n`` low             Every APB access ends at once with ``apb_pready`` high and
                              ``apb_pslverr`` set. ``apb_irq`` is low. The core halts.
                              Traffic, width, rate and the clock select are unchanged.
after ``apb_rst_n`` rises     The APB side leaves reset within three ``apb_clk`` cycles.
                              Registers are at their reset values except ``LINK_CTRL``. The
                              core stays halted, and both memories keep their contents.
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
MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` high. The chains hold about 660
flops each, an estimate until the chains are stitched. The flit layer's test mode must
accept ``scan_clk`` on the forwarded clocks during scan shift.
