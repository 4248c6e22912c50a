Twinberry-L0P interface
=======================

This is what you see at the ports and registers of ``twinberry_l0p``. The design behind it
is in *Twinberry-L0P specification*.

Ports
-----

=========================  =====  =====  ==========  ========================================================
port                       dir    width  clock       function
=========================  =====  =====  ==========  ========================================================
``pclk_g6``                in     1                  64 GT/s lane clock from the PHY, 1.0 GHz
``pclk_g5``                in     1                  32 GT/s lane clock from the same PLL, 500 MHz
``apb_clk``                in     1                  200 MHz, asynchronous to the lane clocks
``scan_clk``               in     1                  100 MHz, scan shift only
``link_rst_n``             in     1      async       lane-domain reset, active low
``apb_rst_n``              in     1      async       sequencer and register reset, active low
``fl_tx_clk``              out    1                  forwarded TX lane clock
``fl_rx_clk``              out    1                  forwarded RX lane clock
``fl_tx_data``             in     512    tx_lclk     beat, byte n in bits 8n+7:8n
``fl_tx_valid``            in     1      tx_lclk     beat valid
``fl_tx_ready``            out    1      tx_lclk     beat accepted when valid and ready are high
``fl_tx_backlog``          in     8      tx_lclk     flits queued in the flit layer
``fl_rx_data``             out    512    rx_lclk     received beat
``fl_rx_valid``            out    1      rx_lclk     beat valid
``fl_rx_ready``            in     1      rx_lclk     beat taken when valid and ready are high
``fl_ack_valid``           in     1      rx_lclk     ACK or NAK from the partner, one cycle
``fl_ack_nak``             in     1      rx_lclk     1: NAK
``fl_ack_seq``             in     10     rx_lclk     cumulative sequence number
``pipe_tx_data``           out    512    tx_lclk     lane l in bits 64l+63:64l
``pipe_tx_data_valid``     out    8      tx_lclk     per lane; low in the Gen5 frame stall, and at Gen6
                                                     for one cycle after a switch from Gen5
``pipe_tx_start_block``    out    8      tx_lclk     per lane, Gen5 first cycle of a block
``pipe_tx_sync_header``    out    16     tx_lclk     lane l in bits 2l+1:2l, Gen5
``pipe_tx_elec_idle``      out    8      tx_lclk     per lane electrical idle
``pipe_rx_data``           in     512    rx_lclk     lane l in bits 64l+63:64l
``pipe_rx_data_valid``     in     8      rx_lclk     per lane
``pipe_rx_start_block``    in     8      rx_lclk     per lane, Gen5
``pipe_rx_sync_header``    in     16     rx_lclk     lane l in bits 2l+1:2l, Gen5
``pipe_rx_elec_idle``      in     8      rx_lclk     per lane
``pipe_rate``              out    1      tx_lclk     0: Gen6, 1: Gen5
``pipe_phy_status``        in     1      pclk_g6     PHY status pulse, caught as a sticky flag
``pipe_power_down``        out    16     tx_lclk     lane l in bits 2l+1:2l; 2'b00 P0, 2'b10 P1
``apb_paddr``              in     16     apb_clk     byte address
``apb_psel``               in     1      apb_clk
``apb_penable``            in     1      apb_clk
``apb_pwrite``             in     1      apb_clk
``apb_pwdata``             in     32     apb_clk
``apb_prdata``             out    32     apb_clk
``apb_pready``             out    1      apb_clk
``apb_pslverr``            out    1      apb_clk
``apb_irq``                out    1      apb_clk     high while IRQ_STATUS & IRQ_ENABLE is not zero
``test_mode``              in     1      static      scan test
``scan_en``                in     1      scan_clk    shift enable
``scan_in``                in     16     scan_clk    chain inputs
``scan_out``               out    16     scan_clk    chain outputs
=========================  =====  =====  ==========  ========================================================

Flit layer TX
-------------

A beat moves when ``fl_tx_valid`` and ``fl_tx_ready`` are high at a tx_lclk edge. Four beats
make a flit. Once its first beat has moved, the flit layer keeps ``fl_tx_valid`` high for
the other three, and ``fl_tx_ready`` stays high for them. ``fl_tx_ready`` changes only at
flit boundaries, except in reset. At x8 and Gen6 a flit can move every 4 cycles; at x1,
every 32.

``fl_tx_ready`` is low at a flit boundary when 64 flits are held, a replay is running or
about to start, a NAK was captured at the ``fl_ack_`` pins on the previous edge, the
replay timer fires, the ACK transfer is frozen, an ordered set is due, the hold register is
occupied, ``LINK_CTRL.tx_stop`` is set, the TX is training or in electrical idle, or at
Gen5 the flit would run into the frame stall. At Gen5 with no flit offered it is high only
at block starts. At x4, x2 and x1 it is low for the rest of each 32/W-cycle flit slot.

The fresh-flit latency at x8 is 2 lane cycles from the accepting edge to ``pipe_tx_data``,
3 when a DF set goes first.

Flit layer RX
-------------

A beat moves when ``fl_rx_valid`` and ``fl_rx_ready`` are high at an rx_lclk edge. Beats
leave in order, and ``fl_rx_valid`` can be low between the beats of a flit. A flit is
delivered with all four beats or not at all, so every fourth beat since the lane reset
ends a flit. A beat reaches ``fl_rx_data`` 5 lane cycles after the edge that captures its
last lane word at the ``pipe_rx_`` pins at x8, and 6 at x4, x2 and x1, at either rate.
After an alignment in which a lane missed the window, or a width decrease that shed the
latest lane of the alignment, it can be up to DESKEW_DEPTH - 1 cycles longer until the next
alignment (*Twinberry-L0P specification*, section 'RX pipeline').

The egress buffer holds one flit, in a ring of three beats and the ``fl_rx_data``
register. A flit is kept when, at the edge that completes its first beat, the ring is
empty, ``fl_rx_data`` is empty or taken at that edge, and the ring has not been full while
that beat was assembled. Otherwise the flit is dropped whole, counted in ``RX_DROPS``, and
``IRQ_STATUS.rx_drop`` is set. The RX cannot hold back the partner, so keep
``fl_rx_ready`` high. At x8 a single low cycle between back-to-back flits drops the next
flit, which the flit layer then recovers by its NAK and the partner's replay.

The RX delivers what it frames, and the flit layer must reject damaged flits by its CRC
and sequence-number checks, as it does for bit errors on the link. Such flits reach
``fl_rx`` in three cases:

- A flit cut short by a realignment (a realign or retrain command, a rate change, a
  partner reset, an RX width increase, or an ALIGN window that restarts the framing inside
  a flit) is delivered with all four beats when its first beat was complete, the beats
  after the cut carrying stale data. When its first beat was not complete, it is
  discarded and not counted.
- During a rate change the two ends switch at different moments. Until this end's RX
  drops its alignment at its own switch, it frames whatever the PHY delivers, and words
  received at the wrong rate are delivered as flits.
- While a failed lane is still inside the RX width, the bytes it carries in each flit are
  not valid (*Twinberry-L0P specification*, section 'Training and alignment').

ACK and NAK
-----------

``fl_ack_valid`` is high for one rx_lclk cycle per ACK or NAK. ``fl_ack_nak`` and
``fl_ack_seq`` are valid with it. There is no ready: every ACK is taken. The outcome when
ACKs and NAKs meet:

- An ACK during a replay frees flits; the replay goes on with the flits still held, and
  skips those freed before their turn.
- A NAK during a replay restarts it from the new NAK's sequence number, after the flit on
  the lanes. A flit that has been accepted but whose first block has not yet left the PIPE
  register when a replay is decided is sent within the replay instead, once, in sequence
  order.
- While ``LINK_CTRL.ack_freeze`` is set, ACKs and NAKs are merged into the latest sequence
  number and a sticky NAK, delivered as one when the freeze ends.
- A sequence number outside the held window is ignored and counted. A NAK of this kind
  delays no replay, including one that waits to start.

Registers
---------

The sequencer core and the APB see the same registers at the same addresses. All are 32
bits wide and word aligned; other offsets read as zero, and writes to them are ignored. An
APB access outside the three regions below ends with ``apb_pslverr``.

=================  ===========================================================================
address            region
=================  ===========================================================================
0x0000 to 0x07FF   instruction memory, 512 words; APB writes and reads only while the core is
                   halted, otherwise ``apb_pslverr``
0x1000 to 0x13FF   data memory, 256 words; shared with the core
0x2000 to 0x20FF   control and status registers
=================  ===========================================================================

When the core and the APB both access the data memory in the same apb_clk cycle, the
core's access goes first and the APB's waits one cycle with ``apb_pready`` low, so a core
store and an APB read of the same word return the stored value. A register that both write
in the same cycle takes the APB's value. Reads and writes from both sides are atomic words.

===========  ==================  ======  ===========================================================
offset       name                access  fields
===========  ==================  ======  ===========================================================
0x2000       ID                  RO      0x4C305031
0x2004       SEQ_CTRL            RW      bit 0 run: 1 starts the core at address 0, 0 halts it;
                                         writing 1 while the core runs changes nothing; APB
                                         only (core writes ignored); bit 8 fault (RO, sticky,
                                         cleared when run goes from 0 to 1)
0x2008       IRQ_STATUS          W1C     bit 0 link_reset, 1 os_rx, 2 policy_up, 3 policy_down,
                                         4 partner_reset, 5 align_fail, 6 rx_drop, 7 fw_event,
                                         8 width_done, 9 link_up_change; resets to 0
0x200C       IRQ_ENABLE          RW      same bits; ``apb_irq`` is the OR of the enabled bits
0x2010       LINK_CTRL           RW      bit 0 tx_stop, 1 ack_freeze, 2 rate, 3 clk_sel,
                                         4 policy_enable; reset to 0 by ``link_rst_n`` only;
                                         writes to rate and clk_sel are dropped while
                                         IRQ_STATUS.link_reset is set
0x2014       LINK_CMD            WO      bit 0 retrain, 1 realign, 2 phy_status_clear (pulses)
0x2018       LINK_STATUS         RO      bits 1:0 tx_width, 3:2 rx_width, 4 rate, 5 rx_aligned,
                                         6 tx_training, 7 tx_idle, 8 link_up, 9 tx_mux_g5,
                                         10 rx_mux_g5, 11 phy_status_seen, 12 ack_frozen,
                                         13 tx_mux_g6, 14 rx_mux_g6, 23:16 lane_fail,
                                         31:24 lane_awake (the TX lanes in P0)
0x201C       WIDTH_CMD           RW      bits 1:0 new width, reset 3 (x8); a write starts a TX
                                         switch; dropped while IRQ_STATUS.link_reset is set
0x2020       OS_TX               RW      bits 7:0 type, 15:8 arg; a write sends one set at the
                                         next flit boundary, and a write while a set is
                                         pending replaces that set; bit 31 RO pending; dropped
                                         while IRQ_STATUS.link_reset is set
0x2024       OS_RX               RO      bits 7:0 type, 15:8 arg, bit 31 valid; a read pops the
                                         four-entry mailbox; a set that arrives while four are
                                         held is dropped, and a lane reset empties the mailbox
0x2028       POLICY_CFG          RW      bits 3:0 gamma1 shift, 7:4 gamma2 numerator (eighths),
                                         15:8 Q_LT, 23:16 Q_HT; reset 0x00080462
0x202C       POLICY_RUNWAY       RW      bits 15:0 lane cycles, 0 off; reset 256
0x2030       POLICY_STATUS       RO      bit 0 up request, 1 down request
0x2034       UTIL_TX             RO      bits 15:0 B, 31:16 G (4 fraction bits each, saturating)
0x2038       UTIL_RX             RO      as UTIL_TX for the receive direction
0x203C       RX_DROPS            RO      dropped flits, saturating at 0xFFFFFFFF
0x2040       REPLAY_STATUS       RO      bits 15:0 replays, 31:16 ignored ACK numbers
0x2044       REPLAY_TIMEOUT      RW      bits 15:0 lane cycles, default 1024
0x2048       FW_MAILBOX          RW      host command to the firmware (below)
0x204C       FW_STATUS           RW      firmware state (below); a core write also sets
                                         IRQ_STATUS.fw_event
0x2050       TIMER               RO      free-running apb_clk cycle count
===========  ==================  ======  ===========================================================

The lane-side values of RO registers are sampled through synchronizers, so a read shows a
value that was true within a few apb_clk cycles. IRQ_ENABLE and SEQ_CTRL reset to 0.
``LINK_CTRL``, the ``WIDTH_CMD`` and ``OS_TX`` data and the lane-side values shown in
``REPLAY_STATUS``, ``RX_DROPS``, ``UTIL_TX`` and ``UTIL_RX`` are reset only by
``link_rst_n``, and ``apb_rst_n`` leaves them as they are. The other registers are reset by
``apb_rst_n``. ``IRQ_STATUS.link_reset`` is held at 1 while the lane
reset lasts. An event in the same cycle as a W1C clear keeps its bit set. ``OS_RX`` reads
as empty in the cycle after a pop; when the core and the APB read it in the same cycle,
the core gets the entry.

``IRQ_STATUS.policy_up`` and ``policy_down`` are set when the request rises,
``width_done`` when the TX has sent a MARK pair and when the RX switches on the partner's
markers, and ``link_up_change`` on every change of ``LINK_STATUS.link_up``. The replay count
in ``REPLAY_STATUS`` counts each replay decided: an in-window NAK with held flits after its
number, or the replay timer firing. A NAK of the newest held flit frees it, replays nothing
and is not counted. A write of ``WIDTH_CMD`` with the width in force does nothing, and a
write of any other width switches to it in one step, so the firmware moves one step at a
time. Write it only while no switch is under way, because a write during a switch is
ignored.

``LINK_STATUS.tx_mux_g5``, ``rx_mux_g5``, ``tx_mux_g6`` and ``rx_mux_g6`` are the enables
of the two lane-clock muxes. During a switch both enables of a mux are clear for a few
cycles. ``LINK_STATUS.lane_fail`` keeps the mark of a failed lane while the lane is shed,
until a retrain, a partner reset or the lane reset (*Twinberry-L0P specification*, section
'Training and alignment').

An APB access takes one wait state for a register or a memory write and two for a memory
read, plus one for each cycle in which the core holds the data memory. ``apb_paddr[1:0]`` is ignored. The core
faults (``SEQ_CTRL.fault`` set and ``run`` cleared) on an illegal instruction, ECALL,
EBREAK, a CSR instruction, a misaligned jump or access, an unmapped access, a byte or
halfword store to a register, or a fetch at 0x800 or above; FENCE does nothing. A load
from the instruction memory faults as an unmapped access, and byte and halfword loads from
a register return those bytes of the word. Both memories keep their contents through either reset.

Firmware commands
-----------------

The host asks the firmware for a change through ``FW_MAILBOX``. Write the command with a
tag, then wait for ``IRQ_STATUS.fw_event`` or poll ``FW_STATUS`` until its tag equals yours.
The firmware clears the command field when it takes a command, and runs one at a time,
between the width policy's own requests.

===========  =================================================================================
field        FW_MAILBOX
===========  =================================================================================
3:0          command: 0 none, 1 set rate, 2 set width, 3 retrain at Gen6 x8, 4 realign
9:8          argument: the rate (0 Gen6, 1 Gen5) or the width code
31:16        tag, returned in FW_STATUS
===========  =================================================================================

===========  =================================================================================
field        FW_STATUS
===========  =================================================================================
3:0          state: 0 idle, 1 running a command, 2 running a policy request, 3 answering the
             partner, 4 recovering
7:4          result of the last command: 0 done, 1 refused by the partner, 2 timed out, 3
             abandoned after a lane reset, 4 rejected (unknown command,
             argument out of range, or a width that reaches a failed lane)
31:16        tag of the last command ended
===========  =================================================================================

A width command moves one step at a time until it reaches the width asked for. While the
state is not 0, the firmware refuses the partner's width and rate requests
(*Twinberry-L0P specification*, section 'Width change').
