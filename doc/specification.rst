Twinberry-L0P specification
===========================

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer on its north edge, keeps every flit that the
link partner has not acknowledged in a replay buffer, stripes beats onto the active PIPE
lanes on its south edge, and rebuilds received beats from those lanes. A small RV32I
sequencer on the APB clock negotiates width and rate with the link partner and drives the
two lane-clock muxes.

The block is one flat level, ``twinberry_l0p``, on ASAP7, at a 1.0 GHz lane clock (SS,
0.63 V, 100 C). What is seen at the ports and registers is specified in the interface
document (*Twinberry-L0P interface*). This document gives the design: units, the lane
protocol, clocks and resets, memories, floorplan and margins.

Sizing parameter
----------------

``DESKEW_DEPTH`` (3 to 6, default 3) is the only parameter. It sets the entries per lane
of the RX deskew FIFOs, and so the skew that can be absorbed, (DESKEW_DEPTH - 1) lane
cycles: 2 ns at Gen6 and 4 ns at Gen5 with 3 entries.

The first synthesis gave 59,661 cells at depth 3, 62,393 at 4, 65,173 at 5 and 68,423 at
6, before scan and repair. None comes near the 50,000 first planned, so the planned size
is corrected to about 60,000 cells, and the depth nearest it, 3, is the default. The RX
then absorbs 2 lane cycles of skew, 2 ns at Gen6 and 4 ns at Gen5.

RTL freeze
----------

The RTL (``rtl/``) and the firmware image (``fw/``) are frozen at commit 5005373, whose
change the replay pipeline model and the bench called for; the first full pass called for
none. The outline at freeze is a core of 253.152 x 126.36 um inside a die of 257.472 x
130.68 um. A later RTL change needs a reason from a report, a review or a failing test,
and names it.

Every later change of the RTL followed a bench run that fails on the RTL before it
(*Twinberry-L0P testbench*, 'Runs') or a report, and *Twinberry-L0P RTL repairs* records
each change with its reason and its runs. The firmware image and the outline are those of
the freeze.

Units
-----

======================  ==========  ============================================================
unit                    clock       function
======================  ==========  ============================================================
TX ingress              tx_lclk     accepts beats, numbers flits, writes the replay macros at the
                                    accepting edge, computes the ordered-set escape flags
replay buffer           tx_lclk     four 256x128 macros as one 512-bit x 256-entry store,
                                    pointers, ACK and NAK handling, replay timer, read scheduling
TX restriper            tx_lclk     beat register, hold register, byte striping, ordered-set
                                    insertion, Gen5 frame, PIPE output registers
ACK capture             rx_lclk     captures ``fl_ack_``, merges ACKs while the transfer is frozen
RX lane front           rx_lclk     per lane: ordered-set decoder, Gen5 block handling, deskew
                                    FIFO of DESKEW_DEPTH entries
RX destriper            rx_lclk     framing, ordered-set removal, beat rebuild, one-flit egress
utilization monitors    both lanes  busy and idle smoothing, one per direction
width policy            tx_lclk     width-up and width-down requests
link controller         both lanes  width, training, electrical idle, partner-reset detection,
                                    command and status crossings to the sequencer
clock muxes             pclk_g6,    two glitch-free three-input muxes with their control flops
                        pclk_g5,
                        scan_clk
sequencer               apb_clk     RV32I pipeline, instruction and data macros, APB3 slave,
                                    control and status registers
======================  ==========  ============================================================

Flit numbering and the replay window
------------------------------------

Each accepted flit gets a 10-bit sequence number, counted from 0 after the lane reset.
Flit ``s`` is kept in replay slot ``s mod 64``, whose four beats are at macro addresses
``4 * (s mod 64) + b`` for beat ``b``. At most 64 flits are unacknowledged; with 64 held,
``fl_tx_ready`` stays low at the next flit boundary.

``fl_ack_seq`` is cumulative. An ACK of ``s`` frees every held flit up to and including
``s``. A NAK of ``s`` frees the same flits and then replays every flit still held, oldest
first. A sequence number that lies outside the held window (neither a held flit nor the
flit just before the oldest held one) is ignored and counted in ``REPLAY_STATUS``. With no
ACK or NAK for ``REPLAY_TIMEOUT`` lane cycles while flits are held, the TX replays as on a
NAK.

A replay is decided on the edge after the one that captures an in-window NAK, fires the
replay timer, or ends an ACK freeze with a merged NAK. The flit on the lanes is finished
first. A flit whose first block (its DF set or beat 0) has not yet left the PIPE register
when the replay is decided is withdrawn: its slot goes out as IDLE, and the flit is sent in
the replay after the older held flits, so it appears exactly once. A withdrawn fresh flit
keeps ``fl_tx_ready`` high for its remaining beats, which are written to the macros as
usual. A flit whose first block has gone out is sent whole, even when the NAK acknowledges
it. A NAK during a replay restarts the replay from its own sequence number. New flits are
not accepted while a replay runs, while the ACK transfer is frozen, or on a decision edge.
A replay is sent at the width in force when each flit starts, so a width change never
needs the buffer drained.

The replay timer counts while flits are held, no replay runs, the TX neither trains nor
idles electrically, the ACK transfer is not frozen and ``REPLAY_TIMEOUT`` is not 0. Every
captured ACK or NAK, in the window or not, restarts it. While it may not count, it stays
at 0.

``LINK_CTRL.tx_stop`` holds back fresh flits only. Replays and ordered sets go on, and
``tx_idle`` waits for them.

At a block boundary the TX sends, in this order of priority: a fresh flit that
``fl_tx_ready`` admitted, the Gen5 stall, electrical idle, the MARK pair (copy 0 held back
only while a decided replay has not started its first flit), the training
blocks (ALIGN every 16th block, a pending negotiation OS in one of the others, otherwise
IDLE), a pending negotiation OS (held back while a decided replay has not started its
first flit, and in the block that ends the electrical idle), a replayed flit (never in that
block), and IDLE.

TX pipeline
-----------

The TX path has three register stages at x8: the ingress register at the north pins, the
beat register beside the replay macros' read pins, and the PIPE output register at the
south pins. The macros are written at the accepting edge from the input pins. A fresh beat
accepted at edge E0 is in the beat register at E1 and leaves on ``pipe_tx_data`` at E2.

At narrower widths the beat register holds each beat for 8/W lane cycles. Beat 0 comes from
the ingress register. At x4, beat 1 is kept in the hold register, because the macro port is
still writing beats 2 and 3 when beat 1 is due; beats 2 and 3 are read from the macros. At
x2 and x1 beats 1 to 3 are read from the macros. At these widths ``fl_tx_ready`` admits a
flit at most every 32/W lane cycles.

The hold register also absorbs the one-cycle stall of a Gen6 data-follows block (below).
While it holds a beat that has not yet moved on, ``fl_tx_ready`` is low at the next flit
boundary, so no second stall can overflow it.

The worst NAK-to-replay case at x8 is a flit accepted at E0 whose writes occupy the port
E0 to E3. The first replay read is at E4, the beat register at E5 and the PIPE register
at E6: 6 cycles at Gen6, and 7 at Gen5 when the frame stall falls in the window. Measured
from the edge that captures ``fl_ack_valid`` to the edge that puts the first word of the
first replayed flit on ``pipe_tx_data``, at width W lanes, the bound is:

=====  ==============================  =====  =====  =====  =====
rate   bound                           x8     x4     x2     x1
=====  ==============================  =====  =====  =====  =====
Gen6   max(6, 1 + 32/W + a) + b        7      11     19     35
Gen5   max(6, 1 + 32/W) + s            7      10     18     34
=====  ==============================  =====  =====  =====  =====

Here ``a`` is 1 when the flit on the lanes began with a DF set, ``b`` is 1 when the
replayed flit needs one, and ``s`` is 1 when the Gen5 stall falls in the window. The bounds
hold whatever NAKs outside the held window are captured, since a NAK that is ignored
delays no replay, not even one that has been decided and waits to start. A MARK
pair whose copy 0 has not gone out waits while a decided replay has not started its first
flit. That flit goes out at the old width, the switch happens at the boundary after it,
and the rest of the replay follows at the new width. Copy 1 always follows copy 0 at once,
so the bounds hold when a NAK meets the markers of a width switch too. Replays also wait
for training and electrical idle, which have no bound.

RX pipeline
-----------

Each lane registers its ``pipe_rx_`` inputs, classifies the word (OS header, ALIGN, a MARK
copy 1 that sheds the lane) in a second register, writes it to its deskew FIFO and registers the
FIFO head. The destriper registers the words of all lanes together with their OS decode,
frames the block and assembles the beat, which goes to ``fl_rx_data`` at x8 and into the
egress ring at the narrower widths. On the lane that found ALIGN last a word stays one
cycle in the FIFO, and earlier lanes hold theirs longer.

Measured from the edge that captures the last lane word of a beat at the ``pipe_rx_``
pins, on the latest lane, to the edge that puts the beat on ``fl_rx_data`` with
``fl_rx_valid`` high, the latency is:

=================  ======  ==================================================
width              cycles  last stage
=================  ======  ==================================================
x8                 5       destriper straight to ``fl_rx_data``
x4, x2, x1         6       egress ring, then ``fl_rx_data``
=================  ======  ==================================================

The figures are the same at Gen5, where a frame stall that falls inside a beat delays the
rest of it by one cycle. When a lane misses the alignment window, the window runs to its
end before the RX aligns, so until the next alignment the latency grows by the cycles from
the latest lane's ALIGN to the end of the window, at most DESKEW_DEPTH - 1 (7 at x8 with
DESKEW_DEPTH 3 and every lane on time). After a width decrease the RX keeps its alignment,
so the latency can keep the extra skew of a shed lane that was the latest of that
alignment, up to DESKEW_DEPTH - 1 cycles, until the next alignment. The egress rules, and what the flit layer receives of a flit that
a realignment cuts short, are given in *Twinberry-L0P interface*, section 'Flit layer RX'.

Lane protocol
-------------

Striping
~~~~~~~~

At width W (x8, x4, x2 or x1) the active lanes are 0 to W-1. Byte ``i`` of a flit goes to
lane ``i mod W`` as that lane's byte ``i div W``. Each lane carries one 64-bit word a lane
cycle, with lane byte ``8k + j`` in bits ``8j+7:8j`` of word ``k``. A flit therefore takes
32/W lane cycles. Beat ``b`` of a flit holds flit bytes ``64b`` to ``64b+63``, byte ``n``
of the beat in bits ``8n+7:8n`` of ``fl_tx_data`` and ``fl_rx_data``. Lane ``l`` uses bits
``64l+63:64l`` of ``pipe_tx_data`` and ``pipe_rx_data``.

Blocks
~~~~~~

The stream on the active lanes is a sequence of blocks, each either a whole flit or an
ordered set (OS) sent on every active lane in the same lane cycle. An OS is one lane cycle
at Gen6 and two at Gen5 (one 128b/130b block). Between flits, every lane cycle carries an
OS, so a gap is filled with IDLE sets.

An OS word is ``{P, P, P, 16'hC35A}`` with ``P = {arg[7:0], type[7:0]}``. At Gen5 the
block carries the same word twice, with sync header ``2'b01``; data blocks carry ``2'b10``.

A lane recognizes an OS header when bits 15:0 are within one bit of ``16'hC35A`` (Gen6),
or when the block's sync header is ``2'b01`` (Gen5). Its type and argument are the bitwise
majority of the three copies of ``P``. At a block boundary, the block is an OS when more
than half of the active lanes that are not failed recognize a header (with no failed lane,
x1: the lane; x2: both; x4: three; x8: five). Its content is that of the lowest-numbered of
those lanes that recognized a header, provided more than half of them decode the same type
and argument; otherwise it is an OS of unknown content, which only keeps the framing.

Data follows (Gen6)
~~~~~~~~~~~~~~~~~~~

At Gen6 a flit's first lane word on some lane can look like an OS header. Before any flit
whose first word on any active lane has bits 15:0 within two bits of ``16'hC35A``, the TX
sends one DF set. The RX takes the block after a DF as a flit whatever it contains. The
TX checks fresh flits at the ingress register and keeps one flag a width for every slot,
so a replay at any width knows whether it needs a DF. Gen5 needs no DF, because the sync
header separates data from ordered sets.

Ordered-set types
~~~~~~~~~~~~~~~~~

=======  ======  =====================================  ===================================
type     code    argument                               sent
=======  ======  =====================================  ===================================
IDLE     0x0F    0                                      every lane cycle with nothing else
ALIGN    0x33    bit 0: sender's RX aligned             in training, every 16th block
DF       0x3C    0                                      Gen6, before a flit that needs it
MARK     0x55    bits 1:0 new width, bit 2 copy (0, 1)  twice, ahead of a width switch
WAKE     0x5A    bits 1:0 target width                  on lanes being added only
WREQ     0x69    bits 1:0 requested width               by firmware
WACK     0x96    bits 1:0 accepted width                by firmware
WNAK     0xA5    bits 1:0 refused width                 by firmware
RREQ     0xAA    bit 0 requested rate                   by firmware
RACK     0xC3    bit 0 accepted rate                    by firmware
RNAK     0xCC    bit 0 refused rate                     by firmware
=======  ======  =====================================  ===================================

Width codes are 0 for x1, 1 for x2, 2 for x4 and 3 for x8. Rate 0 is Gen6 and 1 is Gen5.
The six negotiation types go to the sequencer's receive mailbox; the others are handled by
hardware.

Framing
~~~~~~~

The RX frames blocks from the last ALIGN. After an ALIGN, each block is an OS when it
meets the rule above, and is otherwise a flit whose length is 32/W lane cycles at the RX
width. The block after a DF is always a flit.

Gen5 frame
~~~~~~~~~~

At Gen5 the TX keeps a 65-cycle frame. Cycles 0 to 63 carry 32 blocks, each starting at an
even cycle with ``pipe_tx_start_block`` high and its sync header. In cycle 64
``pipe_tx_data_valid`` is low on every lane. Flits and OS blocks start on block
boundaries, and since every flit length is a whole number of blocks that divides 64, a
flit start that would run into cycle 64 is refused (``fl_tx_ready`` low) and IDLE blocks
fill the space. Gen5 x8 therefore carries at most 64 beats in 65 cycles. Replay reads
pause for the stall. The RX drops every word whose ``pipe_rx_data_valid`` is low before it
enters the deskew FIFO, at either rate.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

A TX in training sends, on every active lane, an ALIGN block followed by 15 IDLE blocks,
repeated. ALIGN's bit 0 is set when the sender's own RX is aligned. The TX leaves training
and may send flits once its RX is aligned, it has received an ALIGN with bit 0 set since
training began, and it has sent at least two ALIGN sets with bit 0 set after the first such
ALIGN that it received. Counted from the start of training, the end that finished first
could leave the other waiting for an ALIGN that never comes.

The TX trains after the electrical-idle period that follows the lane reset, after a rate
change, after the markers of a width increase that it sends, after the partner's markers of
a width increase once its own width is at least the new width, on a realign or retrain
command, after a partner reset is detected, and when it receives an ALIGN with bit 0 clear while it is not
training (the partner asks for realignment). An event that starts a training while the TX
trains starts it again from an ALIGN. MARK blocks sent during training are not counted
among its 16 blocks.

The RX aligns on ALIGN sets. Each lane looks for ALIGN in its raw stream, ahead of its
deskew FIFO. An alignment window opens in the lane cycle in which the first lane that may
open one finds ALIGN, and lasts DESKEW_DEPTH lane cycles: that cycle and DESKEW_DEPTH - 1
more, counted whether or not ``pipe_rx_data_valid`` is high. It closes early once every
active lane has found ALIGN. The lanes that found it in the window are aligned against the
latest of them, so that their ALIGN words leave the FIFOs in the same cycle, and framing
restarts from that ALIGN. At Gen5 ALIGN is found only in the first cycle of a block, so at
the default depth a window spans two blocks.

Which lanes may open a window depends on the state of the RX:

- While it is not aligned, any active lane, except in the electrical-idle period of its own
  TX and while the RX waits after a MARK. Until the partner has seen that idle it can still
  send flits, and after the lane reset or a retrain the lane fronts do not follow them. The
  RX drops its alignment after the lane reset, on a realign or retrain command, on a
  partner reset, when the rate changes and when the RX width increases.
- While it is aligned, only an active lane that is not failed, only after the RX has
  decoded an ALIGN in its framed stream since the last flit and the last width switch, and
  not while the RX waits after a MARK. An aligned RX therefore aligns again from the second
  ALIGN of the partner's training onward.

In either state a lane that found ALIGN in the DESKEW_DEPTH - 1 lane cycles before, whether
a window took that ALIGN or not, may not open a window, and is barred from the window that
opens then until it closes. Its ALIGN can belong to the set that opens the window, and when
the partner starts its training again, the next ALIGN that the lane finds can belong to a
later set. With the bar, the lanes of a window hold ALIGN words of one set. A window from
which an active lane is barred does not count, since no window took the lane's ALIGN, and
the RX aligns on a later set. In steady training the partner's ALIGN sets are 16 blocks
apart and no lane is barred.

The RX waits after a MARK to a width other than its own that an active lane finds, until
DESKEW_DEPTH + 8 lane cycles after the last such MARK or until the RX switches width,
whichever comes first. The wait lets the RX switch on the partner's markers before a
window counts (section 'Width change'), since an ALIGN sent right behind the markers
reaches the lane fronts before the RX decides them. Copies of the markers that reach a lane
after the switch are to the width that the RX then has and do not start the wait again.

At Gen6 each lane also follows the flits in its raw stream, and finds no ALIGN inside one,
from the time the RX aligns until the lane reset, a rate change or a return to x8 by a
retrain or partner reset, so a realign or a width increase does not stop it.
A flit takes 32/W lane words on each lane. W is the RX width, except that a MARK that the
lane finds between flits in its own raw stream sets W to its width until the RX switches
or until the wait after a MARK runs out. A
flit starts either with the word after a DF set or with a word whose header field is
three or more bits from the OS header, since the TX sends a DF ahead of any flit whose
first lane word comes closer. A word one or two
bits off, such as an IDLE damaged on the line, starts no flit, and the lane reads a MARK
or DF in it by the majority of its three type and argument copies, so a copy of the
partner's markers damaged on this lane alone still sets W. The framed stream notes the end of
training only once the first flit reaches it, several lane cycles after the lane front, so
without this a word of that flit that looks like ALIGN would open a window, stall the
lanes and overflow the deskew FIFOs. Data inside a flit that looks like ALIGN therefore
cannot open a window.

Once a window is open, every active lane that is not barred can join it, a failed one
included. A lane joins with the first ALIGN that it finds in the window.

A window counts when more than half of the active lanes joined it, or exactly half with
lane 0 among them, except that a window that opens within DESKEW_DEPTH lane cycles after
the last cycle of another window, whether that one counted or not, or within
DESKEW_DEPTH - 1 lane cycles after a cycle in which the RX had dropped its alignment or
could not open a window, counts only when every active lane joined it. A window that does
not count changes nothing, and the next ALIGN opens a new one. When a window counts, every
active lane that did not join it is marked failed in ``LINK_STATUS.lane_fail`` and left
out, and ``IRQ_STATUS.align_fail`` is set. The RX reports aligned when every active lane
that is not failed is aligned. The firmware then reduces the width to the widest set of
lanes 0 to W-1 that has no failed lane. Until it does, flits are still received at the old width, and the bytes that a
failed lane carries in them are not valid.

A failed lane keeps its mark while it is shed. Width switches, realigns and rate changes
at the narrower width leave it set, so the firmware never widens the link onto the lane.
The mark is cleared only by an alignment in which the lane is active, which after a failure
means a retrain or a partner reset (both return to x8) or the lane reset.

Width change
~~~~~~~~~~~~

The width policy raises a width-up or width-down request in ``POLICY_STATUS``. The firmware
sends WREQ with the next width one step away, and the partner answers WACK or WNAK. Each
end's firmware then writes ``WIDTH_CMD`` with the new width, and its TX switches:

- Down: at the next flit boundary the TX sends MARK copy 0 and MARK copy 1 as two
  consecutive blocks on the old lanes, then flits at the new width. The shed lanes go to
  electrical idle (``pipe_tx_elec_idle`` high, ``pipe_power_down`` P1).
- Up: the TX sets the added lanes to P0, sends WAKE on them for 32 blocks while the old
  lanes carry flits, then sends the two MARK blocks on the old lanes and trains at the new
  width.

The RX switches on the partner's markers. It recognizes MARK by the OS rule on the old
lanes; after copy 0 the switch happens after the next block, after copy 1 it happens at
once, so one lost marker changes nothing. A realign drops the framing's state, and the
RX decodes no block while it is not aligned, so markers that the framing has not decided
when the RX drops its alignment, and markers that arrive before it aligns again, are
decided by the lanes instead: the RX switches to a width once more than half of the
active lanes have found a MARK to it in their raw streams, each within one bit of the OS
header, while the RX is not aligned. The shed lanes leave the lockstep read of the
deskew FIFOs on that decision of the block, once the last word of copy 1 has been read,
and never on their own decode of a word. After a width increase the RX aligns again.

While the firmware is busy with an operation of its own (``FW_STATUS`` state other than 0:
a host command, a policy step, an answer to the partner or a recovery), it refuses every
WREQ with WNAK and every RREQ with RNAK, each carrying the width or rate asked for, and
goes on with its operation. The partner can ask again once the state is back at 0. When
both ends ask at once, the root port's request therefore stands, and the partner is
expected to give up its own request and answer. An idle firmware refuses a WREQ that is
not one step from the current width, that reaches a failed lane, or that arrives while the
TX and RX widths differ. It refuses an RREQ for the rate in force or for an unknown rate,
or one that arrives while the widths differ. Width and rate changes therefore never
overlap.

Every negotiation step has a time-out of 4,096 APB cycles and is sent up to three more
times. After the last time-out the firmware retrains the link at Gen6 x8.

Rate change
~~~~~~~~~~~

After RREQ and RACK, the firmware at each end:

1. sets ``LINK_CTRL.tx_stop``, so no new flit starts after the current flit boundary, and
   clears ``phy_status_seen`` so that a stale flag cannot end step 5;
2. waits for ``LINK_STATUS.tx_idle`` (no flit or replay in flight);
3. sets ``LINK_CTRL.ack_freeze``;
4. writes ``LINK_CTRL.rate`` and ``LINK_CTRL.clk_sel`` together, which sets ``pipe_rate``
   and switches both muxes from one select bit;
5. waits until both muxes run on the new clock (``LINK_STATUS.tx_mux_g5`` and ``rx_mux_g5``
   set and the two g6 bits clear for Gen5, the reverse for Gen6) and ``phy_status_seen`` is
   set, then clears it;
6. writes ``LINK_CMD.realign`` and waits for ``LINK_STATUS.link_up``;
7. clears ``ack_freeze`` and ``tx_stop``.

While the transfer is frozen, ACKs are merged on rx_lclk into the latest sequence number
and a sticky NAK, and the merged result is passed to the TX when the freeze ends. A NAK
captured between steps 2 and 3 can start a replay that step 4 cuts, and the flits it cuts
are sent again after step 7.

The PHY must answer the change of ``pipe_rate`` with a ``pipe_phy_status`` pulse at least
one pclk_g6 cycle wide, in the window that *Twinberry-L0P clocking*, section 'Port
budgets', gives for that port. The firmware waits in step 5 for 4,096 apb_clk cycles
(20.5 us) from its write in step 4, so the pulse must come within about 20 us of the rate
change, less the few cycles that the crossings take. Without it the step times out: the
firmware returns the link to Gen6, retrains it, and a host command ends with result 2
(timed out). Any pulse after the clear in step 1 ends the wait, whatever its cause. When
the firmware completes a rate change that an APB reset cut short, it does not wait for
``phy_status_seen``.

``LINK_STATUS`` shows both enables of each mux, each through its own synchronizer, so a
mux that never turns the new clock on is caught in step 5.

Electrical idle and partner reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the lane reset, and on a retrain command, the TX holds every lane in electrical idle
for 128 lane cycles, then trains at x8. An RX that sees ``pipe_rx_elec_idle`` high on all
its active lanes for 32 consecutive lane cycles, while its own TX is not in that idle
period and while ``LINK_CTRL.tx_stop`` is clear, sets ``IRQ_STATUS.partner_reset``,
returns both directions to x8 and trains. The firmware then returns the rate to Gen6 if it
was at Gen5, without negotiation. So a reset of either end alone brings both ends back to
Gen6 x8. Detection is held off while ``tx_stop`` is set because the PHY can report
electrical idle while it changes rate.

Retrain (``LINK_CMD.retrain``) is the recovery path: it sends the idle period, which the
partner takes as a reset of this end. The rate change uses realign, which keeps the width
and sends no idle period.

Width policy
------------

The policy follows *Power Control of High Speed Network Interconnects in Data Centers*,
sections III-A and IV, on the TX side. A busy period is a run of lane cycles in which the
TX sends or has a flit waiting; a gap is a run with neither. At the end of each period its
length ``b`` or ``g`` (in lane cycles, saturating at 16 bits) updates the estimates with a
weight of 1/16, by shift and add with 4 fraction bits::

    B = B - (B >> 4) + (b << 4 >> 4)   i.e.  B_new = B + (b * 16 - B) / 16

Width down is tested at the end of each busy period, and also when the running gap passes
``POLICY_RUNWAY`` lane cycles. Such a runway fold takes the running gap as ``g``, decays
``B`` as if a busy period of length 0 had ended, and restarts the gap count. Without the
decay of ``B`` a link whose traffic stops could stay wide whenever ``gamma1 * B`` exceeds the
largest ``G``. It is raised when
``W > x1`` and ``G > gamma1 * B``. Width up is tested every cycle and raised when
``W < x8`` and either ``Q > Q_HT * W / 8`` or ``Q > Q_LT * W / 8`` and
``G < gamma2 * B``, where ``Q`` is ``fl_tx_backlog``. The constants are powers of two or
sums of two, set in ``POLICY_CFG``, and ``gamma2 = h * (delta * (1 + gamma1) - 1)`` with
``delta = 1/2`` and ``h = 1/2`` is the hysteresis of section III-A. Only one request is
raised at a time, and none while a width or rate change is under way (``tx_stop`` set, the
TX training, TX and RX widths differing, or the TX width differing from the last commanded
width). The firmware sets ``LINK_CTRL.policy_enable`` at start-up and again after every lane
reset, which clears it.

The exact arithmetic, which the reference model follows bit for bit, is:

- ``tx_busy`` is registered once; ``B`` and ``G`` are 16 bits in sixteenths of a lane
  cycle, ``n`` is the current run length, all saturating at 65535. A run of k flits
  accepted back to back is a busy period of 32k/W + 1 lane cycles.
- When the sampled level changes, a busy period updates ``B = min(65535, B - (B >> 4) + n)``
  and runs the down test; a gap of ``n > 0`` updates ``G`` the same way. The level then
  changes and ``n = 1``.
- While idle with ``R = POLICY_RUNWAY`` not zero and ``n + 1 >= R`` (1 and 2 act as 3), a
  fold updates ``G`` with ``n + 1``, sets ``B = B - (B >> 4)``, sets ``n = 0`` and runs the
  down test. Otherwise ``n`` counts up.
- ``POLICY_CFG`` holds ``s`` (gamma1 = 2^s), ``k`` (gamma2 = k/8), ``Q_LT`` and ``Q_HT``;
  its reset value 0x00080462 gives gamma1 = 4, gamma2 = 0.75, Q_LT = 4 and Q_HT = 8 flits.
  The hysteresis of section III-A with delta = h = 1/2 needs ``k = 2^(s+1) - 2``.
- Down: ``W > x1`` and ``G > B << s``. Up, every cycle: ``W < x8`` and either
  ``8Q > Q_HT * W`` or ``8Q > Q_LT * W`` and ``8G < k * B``, with ``W`` in lanes.
- The up request follows the up test; the down request takes each down test's result, holds
  it, and is cleared when the up test passes. Both are cleared while the policy is disabled
  or a change is under way.

Clocks
------

=====================  ===================  ===========  ==========================================
SDC clock              source               period (ns)  notes
=====================  ===================  ===========  ==========================================
pclk_g6                port ``pclk_g6``     1.0          64 GT/s lane clock from the PHY
pclk_g5                port ``pclk_g5``     2.0          32 GT/s lane clock from the same PLL
tx_lclk_g6, _g5        TX mux output        1.0, 2.0     the inactive one is excluded in each mode
rx_lclk_g6, _g5        RX mux output        1.0, 2.0     synchronous to the TX pair
fl_tx_clk_g6 ...       ``fl_tx_clk``,       1.0, 2.0     forwarded lane clocks, generated on ports
                       ``fl_rx_clk``
apb_clk                port ``apb_clk``     5.0          asynchronous to the lane clocks
scan_clk               port ``scan_clk``    10.0         shift only
fl_tx_clk_scan,        ``fl_tx_clk``,       10.0         shift only: scan_clk forwarded through the
fl_rx_clk_scan         ``fl_rx_clk``                     muxes, generated on ports
=====================  ===================  ===========  ==========================================

Each lane-clock mux has three inputs, each behind a kit clock gate, joined by an OR3. The
g6 and g5 gates are enabled from control flops on their own clocks, in a break-before-make
handshake: an input's enable rises only after the other input's enable, synchronized into
its domain, is low. The scan input is enabled by ``test_mode``, which also forces the
others off. Both muxes take one select bit, ``LINK_CTRL.clk_sel``.

``link_rst_n`` is synchronized separately on pclk_g6 and pclk_g5. At Gen6 the lane clocks
run on through the reset. At Gen5 the pclk_g5 enable is cleared through its flop's D input
on pclk_g5, so that clock stops after a whole pulse, and the handshake then turns pclk_g6
on. The select bit returns to Gen6 with ``link_rst_n``. The forwarded clocks ``fl_tx_clk`` and ``fl_rx_clk`` are taken at the mux
outputs.

Resets
------

``link_rst_n`` resets the lane domains and ``apb_rst_n`` the sequencer and its registers.
Both are asynchronous inputs, synchronized in each domain, and the logic behind them is
reset synchronously.

- Lane reset: the lane-domain reset is held until the lane clock has run 16 cycles on
  pclk_g6 after ``link_rst_n`` rises, so it ends at the 18th lane clock edge after the
  rise (the 19th when the rise comes too close to an edge for the first synchronizer flop
  to take it). TX and RX then go to x8 at Gen6, the TX holds the lanes in electrical idle
  and trains. The TX chooses the first of its 128 idle blocks at the next edge, and a block
  reaches the pins two edges after it is chosen, as a fresh beat does ('TX pipeline'). All
  eight lanes therefore leave electrical idle together at the 149th edge after the rise, or
  the 150th in the late case. ``LINK_CTRL`` and the select bit return to their
  reset values, and ``IRQ_STATUS.link_reset`` is set and held until the lane reset has
  ended. While it is set, writes to
  ``LINK_CTRL.rate``, ``LINK_CTRL.clk_sel``, ``WIDTH_CMD`` and ``OS_TX`` are ignored, so a
  firmware operation that was under way cannot act on the new link state; the firmware
  abandons the operation and then clears the flag.
- APB reset: the sequencer halts and its registers reset, except ``LINK_CTRL``, the
  ``WIDTH_CMD`` and ``OS_TX`` data and the lane-side values in ``REPLAY_STATUS``,
  ``RX_DROPS``, ``UTIL_TX`` and ``UTIL_RX``, which only ``link_rst_n`` resets. Traffic, width, rate and the mux select are unchanged. The
  firmware's start-up reads ``LINK_STATUS`` and completes or abandons a change that was
  under way.

While its domain is in reset no port accepts a transfer: ``fl_tx_ready`` is low,
``fl_rx_valid`` is low, and ``apb_pready`` is high with ``apb_pslverr`` set.

Each reset input is synchronized by two flops in every clock domain that uses it. A
synchronizer takes the reset only if it is low at a rising edge of its clock, and it must
be low at two of them so that one samples it cleanly.

==============  ====================  ======================================================
reset           synchronized on       logic reset
==============  ====================  ======================================================
``link_rst_n``  tx_lclk, rx_lclk      TX and RX lane domains, released 16 cycles later
``link_rst_n``  pclk_g6, pclk_g5      both sides of each clock mux, the PHY status flag
``link_rst_n``  apb_clk               ``LINK_CTRL``, the select bit, ``IRQ_STATUS.link_reset``,
                                      the APB side of the lane crossings; the end of the TX
                                      lane reset, synchronized, holds ``link_reset``
``apb_rst_n``   apb_clk               sequencer and registers
==============  ====================  ======================================================

The lane clocks can be stopped when ``link_rst_n`` falls, in the gap of a switch to Gen5.
Before the lane synchronizers see an edge, the mux must then notice the reset on both
sides: up to three pclk_g5 cycles for the g5 side to drop its request, and about four
pclk_g6 cycles for the g6 side to see that, withdraw its grant and turn pclk_g6 on. That is
about 10 ns, and the lane synchronizers need two lane cycles after it. Hold ``link_rst_n``
low for at least 20 ns (four apb_clk cycles) and ``apb_rst_n`` for at least 15 ns (three
apb_clk cycles). A shorter ``link_rst_n`` can reset the APB side and the select bit without
the lane domains, or the lane domains without ``IRQ_STATUS.link_reset``.

Memories
--------

==========================  ==================  =====  ===========================================
instance group              macro               count  use
==========================  ==================  =====  ===========================================
replay                      fakeram_256x128     4      a 128-bit quarter of every beat, common
                                                       address
sequencer instruction       fakeram7_256x32     2      512 instructions, written over APB while
                                                       the core is halted
sequencer data              fakeram7_256x32     1      256 words
==========================  ==================  =====  ===========================================

Each macro sits behind a wrapper module. The kit gives only a typical view, so every macro
path carries a 10% derate. The replay read (218 ps, 240 ps with the derate, plus its wire)
is captured directly by the beat register placed at the macro's pins.

Unit interfaces
---------------

The top level, ``twinberry_l0p``, holds only the clock muxes, the reset synchronizers and
the five units below. Internal resets are synchronous and active low (``rst_n``). A signal
named ``*_tgl`` carries a command as a toggle, with its data held stable from the toggle
until the next command. Pulses are one cycle wide in their own clock. Signals between the
TX and RX paths cross between tx_lclk and rx_lclk, which are synchronous, and need no
synchronizer.

Link controller to TX path (tx_lclk unless marked):

=========================  ====  =============================================================
signal                     dir   meaning
=========================  ====  =============================================================
ctl_rate                   in    0 Gen6, 1 Gen5; changes only while the TX is stopped and idle
ctl_tx_stop                in    no new flit starts after the current flit boundary
ctl_width_req              in    pulse: switch the TX to ctl_width_target (one step)
ctl_width_target[1:0]      in    width code
ctl_train_req              in    pulse: train at the current width (realign)
ctl_retrain                in    pulse: electrical idle for 128 cycles, then train at x8
ctl_force_x8               in    pulse: return to x8 and train (partner reset)
ctl_os_req                 in    pulse: send one OS of ctl_os_type and ctl_os_arg at the next
                                 flit boundary
ctl_replay_timeout[15:0]   in    static configuration
ctl_ack_freeze_rx          in    rx_lclk: freeze the ACK transfer and merge
tx_os_busy                 out   an OS request is waiting
tx_width[1:0]              out   current TX width
tx_training                out   TX is training
tx_ei                      out   TX holds the lanes in electrical idle
tx_idle                    out   no flit, replay or OS in flight, PIPE registers empty of data
tx_busy                    out   a flit is on the lanes or fl_tx_valid waits (policy busy)
tx_width_done              out   pulse: a TX width switch has ended
tx_lane_awake[7:0]         out   lanes out of P1
tx_replay_count[15:0]      out   replays started, saturating
tx_ack_ignored[15:0]       out   ACK numbers outside the window, saturating
tx_ack_frozen              out   rx_lclk: the ACK transfer is frozen
=========================  ====  =============================================================

RX path to TX path and link controller (rx_lclk):

=========================  =============================================================
signal                     meaning
=========================  =============================================================
rx_width[1:0]              current RX width
rx_aligned                 every active lane that is not failed is aligned
rx_lane_fail[7:0]          lanes left out by the last alignment
rx_align_fail              pulse: an alignment left a lane out
rx_align_ok_seen           pulse: ALIGN with bit 0 set received
rx_align_req_seen          pulse: ALIGN with bit 0 clear received
rx_os_valid                pulse: a negotiation OS was received
rx_os_type, rx_os_arg      its content
rx_drop                    pulse: a flit was dropped at the egress
rx_busy                    a flit is being received (RX utilization)
rx_elec_idle[7:0]          pipe_rx_elec_idle, registered
rx_width_done              pulse: the RX switched width on the partner's markers
rx_width_up                pulse: the RX widened on the partner's markers
=========================  =============================================================

Link controller inputs to the RX path: ``ctl_rate`` (the RX copy), ``ctl_align_req`` (pulse:
align again at the current width) and ``ctl_force_x8`` (pulse: x8, align).

The sequencer gives the link controller its register values in the apb_clk domain
(``reg_*``, ``cmd_*_tgl`` with their data, ``cfg_tgl`` with ``cfg_*``, and ``os_rx_pop``).
The link controller owns every crossing between apb_clk and the lane clocks, and gives
back the register read values and event pulses already in the apb_clk domain (``st_*``,
``ev_*``). ``LINK_CTRL.clk_sel`` goes straight to both clock muxes, which synchronize it
themselves.
