Twinberry-L0P design review
===========================

The plan was reviewed before any design work by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the hazards of the lane protocol. Each row below is a case that
failed, with the fix that the plan and the specification now carry. A second review of the
corrected plan followed, and its cases are in the second table. The work of release 1.4
was also reviewed before it started, and its cases are in the third table.

Severity is high where flits are lost or corrupted, the link hangs or a latency limit is
missed in operation, rate and width changes included. It is medium where the harm needs a
reset to appear or falls on a timing budget or the power policy, and low where a test
criterion or the sizing is wrong.

The column *covered by* names the testbench runs by their ``+test`` names, the protocol
models, the project's scripts and the sign-off checks or items that cover the case. Each
result is that of run full-4 (RTL 5005373, flow and constraints 0924a35, testbench 20209f9,
run record *Third full pass*) unless another run is named. The testbench runs in CI and in
sign-off, where ``gatesim`` also runs it on the synthesized and final netlists. The scripts
run in ``make checks``, and the protocol models in ``make model`` outside CI, with the
results given in *Twinberry-L0P protocol models*. A case is closed when every check that
covers it passes, and open otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A NAK captured at E0 still found ``fl_tx_ready`` high. A new flit then started at
       E1, and its four writes held the single macro port until E4. The first replayed beat
       reached the PIPE at E8, one cycle over the limit of 7. With DF sets the corrected
       plan still gave 8 at Gen6, because the flit accepted at E0 and the first replayed
       flit could each need one.
     - high
     - The NAK at the pins, the replay timer and a frozen ACK transfer force
       ``fl_tx_ready`` low at the next flit boundary, so no flit starts on the edge that
       decides a replay, and the macro outputs load the beat register directly. A flit
       whose first block (DF set or beat 0) is still in the slot register at that edge is
       withdrawn. It goes out as IDLE, and the replay sends it once after the older flits.
       A flit already launched is sent whole, and no read is squashed. The worst case is a
       flit accepted at E0, whose writes hold the port until E3. It gives 6 cycles, and 7
       when the first replayed flit needs a DF set (Gen6) or the frame stall falls in the
       window (Gen5). A MARK pair whose copy 0 has not gone out waits for the replay's
       first flit, so a width switch adds nothing.
     - Replay pipeline model, which reaches 7 at both rates and no more, with the MARK
       pair included (the earlier rule failed with 9 and 11). Bench ``nak`` and ``gen5``,
       with the NAK one cycle before a flit boundary, at it, during a replay and on a Gen5
       stall (pass, worst 6 and 7 cycles). Sign-off ``goals``, ``bench_max_nak_replay_cycles``
       at most 7 (pass at 7).
     - closed
   * - R2
     - Deskew was set only when a lane was added. Nothing is added after ``link_rst_n``,
       and after a rate change the offsets are wrong (1.6 ns of skew is 2 cycles at Gen6
       but 1 at Gen5). Flits then arrived misaligned and the replays did not end. With 5
       or 6 entries the flit boundary on lane 0 was ambiguous at x4.
     - high
     - An ALIGN set is sent on all active lanes in one lane cycle after reset, after
       each rate change, when lanes are added and on a realign command. The RX aligns to
       the latest lane, frames from the same set and resumes only when all lanes are
       aligned. Skew up to (DESKEW_DEPTH - 1) lane cycles is absorbed, and a lane beyond
       it is left out and reported.
     - Bench ``skew`` (skew up to the limit, changed at each rate switch, one lane
       beyond it) and ``rate`` (pass). Gate-level rate-change test,
       ``scripts/gate_rate.sh``, on the final netlist: 20 rate switches under traffic,
       with the link up at the expected width and rate after each and no flit lost or
       duplicated (pass).
     - closed
   * - R3
     - At 32 GT/s the PIPE takes no data in one cycle of 65 and each block needs a sync
       header. Because the pipeline could not hold a beat inside a flit, about one flit
       in 16 was corrupted, and there were no sync-header ports.
     - high
     - Per-lane data-valid, start-block and sync-header ports in both directions. The TX
       keeps a 65-cycle frame whose data cycles hold whole flits at any width, refuses
       a flit start that would reach the stall, and pauses replay reads for it. Gen5 x8
       carries 64 beats in 65 cycles, and the throughput targets are measured at Gen6.
     - Bench ``gen5`` with a beat-exact scoreboard (pass).
     - closed
   * - R4
     - The RX width was decided by a single one-cycle marker. One corrupted marker (about
       one x8 switch in 2,000 at a raw bit error rate of 1e-6) left the RX at the old
       width with no way back, and a lost negotiation message was waited for without end.
     - high
     - The marker is sent on two consecutive flit boundaries and taken on a majority of
       the active lanes within a stated bit-error tolerance. Each negotiation step has a
       time-out and retries, and the APB realign command derives width and deskew again.
     - Bench ``errors`` (bit errors in one marker and in one negotiation message, a lost
       negotiation message, the realign command) and ``width`` (pass).
     - closed
   * - R5
     - During a rate change the two muxes switched on different edges, ``fl_ack_`` has
       no ready, and paths from rx_lclk_g6 to tx_lclk_g5 were timed in no mode. An ACK
       captured half old and half new (0x0FF becoming 0x100) could free all 64 flits. A
       one-cycle ``pipe_phy_status`` could fall into the clock gap and be lost.
     - high
     - While the sequencer freezes the ACK transfer to tx_lclk, ACKs are merged on
       rx_lclk into one cumulative number and a sticky NAK. One select bit drives both
       muxes. ``pipe_phy_status`` is caught in a sticky flag on pclk_g6.
     - Bench ``rate`` with the lost and duplicated flit scoreboard and a PHY status
       pulse caught and cleared (pass). Gate-level rate-change test,
       ``scripts/gate_rate.sh``, on the final netlist: ACKs held and a NAK merged in the
       frozen transfer in 11 of its 20 switches, no flit lost or duplicated (pass). Replay
       message model, with replies merged during the freeze (no error).
     - closed
   * - R6
     - ``link_rst_n`` at Gen5 preset the mux to Gen6 about 2 ns before g5 was off, which
       put low pulses of 100 ps and 400 ps on the lane clock while the lane flops were in
       reset. Without a reset the cross-coupled enables stayed unknown in a four-state
       simulation.
     - medium
     - During the reset the mux handshake turns g5 off and g6 on, whatever the select,
       and the select bit (reset only by ``link_rst_n``) returns to Gen6. The lane reset
       is held until the lane clock has run on g6. An APB reset alone leaves the select
       as it is, and the firmware start-up completes or abandons a change under way.
     - Bench ``resets`` (``link_rst_n`` at each step of a rate switch and in steady Gen5,
       ``apb_rst_n`` during a rate change) (pass). Four-state reset simulation,
       ``scripts/reset_sim.sh``, on the RTL and the final netlist (pass). Link-reset runt
       test, ``scripts/mux_runt.sh``, 400 trials at both rates on the frozen RTL (pass).
     - closed
   * - R7
     - Pin buffer, mux, a separate scan mux and the lane clock gate used about 170 ps at
       SS before the first tree buffer. A 230 um tree then reached about 370 ps against
       the limit of 350 ps. With the PIPE timed at the pins, hold at the RX port registers
       needs their clock below about 290 ps, and 528 inputs missed hold by about 80 ps.
     - medium
     - ``scan_clk`` becomes the third gated input of the lane-clock mux. Insertion is
       budgeted by stage to about 300 ps, and clock cells may be SLVT. Delay cells on the
       RX inputs (the platform's HB cells, freed from its dont-use list) are planned in
       case the tree cannot reach the RX port registers by about 290 ps.
     - Clock report, ``scripts/clock_report.sh``, on the final database: insertion at SS
       of 309.4 ps (TX), 293.3 ps (RX) and 229.0 ps (``apb_clk``), lane skew 59.9 ps, RX
       port registers at 281.7 ps against 290 ps (pass). Sign-off ``slack``, hold in
       ``func_g6`` and ``func_g5`` at SS, TT and FF (pass). The final netlist holds no HB
       delay cell.
     - closed
   * - R8
     - Width down was tested only at the end of a busy period, and a link whose traffic
       stopped kept its width. With whole-cycle B and G a 4-cycle busy period added
       4 >> 4 = 0. The citation named a section III-B that the paper does not have.
     - medium
     - The down test also runs when the running idle count passes a programmable
       runway, which is then taken as the idle period. B and G keep 4 fraction bits.
       The citation is sections III-A and IV.
     - Bench ``policy``, with the reference model's cases from ``tests/cases/policy.hex``
       (smoothing, down at a busy end, runway, queue thresholds), and ``width``, in which
       the policy steps down to x1 as traffic thins and stops (pass).
     - closed
   * - R9
     - The 500 ps pulse criterion failed on each steady Gen6 cycle with real delays,
       because the OR gate's rise and fall differ by about 6 ps at SS and leave a
       493.5 ps low phase.
     - low
     - The rate-change test runs the final netlist at zero delay, where a pulse under
       500 ps can only be a runt from the switching logic. Duty-cycle distortion of the
       real cells is judged by the pulse-width slack at every corner. The requirement is
       unchanged.
     - Gate-level rate-change test, ``scripts/gate_rate.sh``, on the final netlist:
       100,451 pulses at each mux output, none under 0.500 ns (pass). Sign-off ``slack``,
       pulse width in every mode at SS, TT and FF (pass, least slack 383.5 ps).
     - closed
   * - R10
     - An 8-beat egress buffer (4,096 flops) outweighed the deskew FIFOs, so
       DESKEW_DEPTH no longer set the size, and its whole range moved the cell count by
       only -3% to +6%.
     - low
     - The egress buffer holds one flit (4 beats). The first synthesis sets
       DESKEW_DEPTH, and if no value in range comes near 50,000 cells the planned size is
       corrected in the specification.
     - Cell count of the first synthesis at each depth, run synth-d3-6 (run record
       *Deskew depth at the first synthesis*): 59,661 cells at depth 3 to 68,423 at depth
       6, planned size corrected to about 60,000, default depth 3. Sign-off ``size`` (pass,
       59,908 synthesized cells).
     - closed

The same review found no failing case for the fresh TX latency of 2 edges, the replay
capacity of 64 flits against 10-bit sequence numbers, x1 at 32 cycles a flit, the area and
outline, macro sizes and their pin edges, pin counts against edge lengths, the north-south
tracks for the buses, the budgets of the replay read, restriper, PIPE TX, flit layer, APB
and Gen5 paths, the SLVT share or the static IR drop.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - At Gen6 a flit whose first word on some lane lies within the OS header tolerance is
       taken for an ordered set and removed. Its replay carries the same bytes and fails
       the same way, so the link hangs.
     - high
     - A DF set goes before any flit whose first word on an active lane is within two
       bits of the header, and the RX takes the block after a DF as a flit. The TX keeps
       one such flag per width for each replay slot, so a replay at another width knows
       whether it needs a DF. Gen5 needs none, because the sync header marks data.
     - Bench ``df``, flits that look like ordered sets at each width, with replays
       (pass).
     - closed
   * - S2
     - At Gen5 a reset of one end alone brings it up at Gen6 while the partner stays at
       Gen5. Rate is negotiated only in band, so the two ends never meet again.
     - high
     - After the lane reset the TX holds every lane in electrical idle for 128 lane
       cycles. An RX that sees electrical idle on all its active lanes for 32 lane cycles
       outside its own TX's idle period takes it as a partner reset, returns to x8 and
       trains, and the firmware returns the rate to Gen6.
     - Bench ``resets``, with a reset of the partner alone in steady Gen5 (pass).
     - closed
   * - S3
     - After an idle gap the RX could not find the start of the next flit, because the
       gap was undefined and framing came only from the alignment set. At Gen5 a flit
       could also start inside a block.
     - high
     - Every lane cycle between flits carries an ordered set, IDLE when there is nothing
       else, so the stream is a sequence of whole blocks framed from the last ALIGN. At
       Gen5 every flit and ordered set starts on a block boundary.
     - Bench ``gaps``, random idle gaps both ways (pass).
     - closed
   * - S4
     - A link reset during a rate change leaves the sequencer running, and its next
       store sets the clock select to Gen5 while ``pipe_rate`` has gone back to Gen6.
     - medium
     - The lane reset sets the sticky ``IRQ_STATUS.link_reset``. While it is set, writes
       to ``LINK_CTRL.rate``, ``LINK_CTRL.clk_sel``, ``WIDTH_CMD`` and ``OS_TX`` are
       dropped, so the firmware must notice the reset, abandon its operation and clear
       the flag before it can act again.
     - Bench ``resets``, ``link_rst_n`` at seven steps of a rate change with the firmware
       running (pass).
     - closed
   * - S5
     - The forwarded clocks ``fl_tx_clk`` and ``fl_rx_clk`` had no arrival budget, so the
       flit-layer ports could pass sign-off at the block and fail at integration.
     - medium
     - Both forwarded clocks are tapped at the mux outputs. Their arrival window at the
       pins, and the insertion the flit layer's tree needs to meet the mean arrival at
       the port registers, are given as targets in *Twinberry-L0P clocking*, section
       'Forwarded clocks'.
     - Clock report, ``scripts/clock_report.sh``, on the closure pass's final database in
       both rate modes: every pin window met, and every flit-layer tree target inside its
       window except TX at FF, whose window starts at 46.2 ps against a 46 ps target
       (fail). Sign-off ``slack`` on the flit-layer ports in ``func_g6`` and ``func_g5``,
       and the port skew items of ``clocks`` (pass).
     - open
   * - S6
     - Asserting ``link_rst_n`` could put a runt pulse on the lane clocks and the
       forwarded clocks, because a mux enable could fall inside the clock gate's setup
       window.
     - medium
     - ``link_rst_n`` is synchronized separately on pclk_g6 and pclk_g5, and an enable
       that the reset turns off is cleared through the D input of its flop on that
       input's own clock, so a clock stops only after a whole pulse. The minimum width of
       ``link_rst_n`` is stated in *Twinberry-L0P specification*, section 'Resets'.
     - Link-reset runt test, ``scripts/mux_runt.sh``: ``link_rst_n`` asserted at every
       10 ps of the pclk_g6 and pclk_g5 phases at both rates, 400 trials, with the pulse
       width checked at both mux outputs and both forwarded clocks, on the frozen RTL
       (pass). Bench ``resets``, which fails on a lane-clock phase under half a period in
       RTL (pass). Four-state reset simulation, ``scripts/reset_sim.sh``, on the RTL and
       the final netlist (pass).
     - closed

S5 stays open on the TX window at FF, 0.2 ps above its target. The windows are now
derived from the flit ports' budgets and routed arrivals in *Twinberry-L0P clocking*,
section 'Forwarded clocks'.

The sign-off misses of full-4 (shift hold on ``pipe_phy_status`` into the sticky catch
register of R5, and clock slew at TT) pass in the closure pass.

The two width-change weaknesses of the earlier probes are settled by bench runs. The
damaged partner flit on an x8 to x4 step was a design fault in the RX lane, found by the
``shed`` and ``sweep`` runs and fixed after the freeze; the 23.9 us step was a partner
model fault, and each negotiated step is now bounded in the bench. A later draw of the
sign-off command found one more fault, in RX alignment after training, which no finding
above covers and which is open (*Closure pass* run record).

Release 1.4 review
------------------

The work of release 1.4, which counts the PIPE budgets from the pclk pins and recovers
hold buffers, was reviewed before it started against the constraints, the clocking and
floorplan documents, the *Closure pass* run record and the flow. Each row below was
corrected in that work's plan, with the severity that the review gave it. The runs that
cover the rows are those of release 1.4 (its routed database with its clock report,
sign-off's three modes, and the flow's shift sessions), so every row stays open until they
pass.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - J1
     - A flow session that repairs hold under the constraints of ``scan_shift`` clocks
       almost no register. With ``test_mode`` and ``scan_en`` at 1 the scan gate of each
       lane mux and the test enables of the lane gates are held at 1, and OpenSTA passes no
       edge through the kit's ICG held that way (*Twinberry-L0P clocking*, section
       'Modes'). Sign-off mends the gates in its own timer view, but the flow does not.
       The lane and macro registers then lose their clock, the mean ``scan_clk`` arrival
       becomes the sequencer's (59 to 90 ps early), and shift hold, +0.4 to +3.2 ps at
       sign-off, is no longer repaired. The ECO stage measures shift through the same view.
     - high
     - Every shift session of the flow keeps each register clocked, for example by
       cutting the shift paths at the scan flops' scan-enable pins instead of at the
       ports, or by reading an ICG view mended at run time in the build folder. Each shift
       session first prints its count of clocked registers and its mean ``scan_clk``
       arrival beside sign-off's.
     - The flow's shift sessions in the release 1.4 run, each with its clocked register
       count and ``scan_clk`` mean against sign-off's. Sign-off ``slack``, hold in
       ``scan_shift`` at SS and FF, on the release 1.4 run.
     - open: every shift session of full-12's tree, global-route and ECO stages printed
       11,455 of 11,455 registers clocked, and on the routed database the ``scan_clk``
       means that sign-off found (302.9 ps SS, 195.4 ps FF); sign-off of full-12b passed
       hold in ``scan_shift`` at SS (+28.5 ps) and FF (+4.9 ps), and failed setup in
       ``func_g6`` at SS by 0.73 ps, so no release run covers the row yet
   * - J2
     - The replay macros' clock cannot move much earlier, because the clock report takes
       the 80 ps lane skew over every lane-clock sink, macros included. Removing the
       write-data hold buffers needs the macros about 70 to 80 ps earlier at FF, which
       would take the skew from 47 to 51 ps to 95 to 125 ps. The planned 25 to 35 ps after
       the mean was full-4's figure, and full-9 still has macro 0 at 196.3 ps against a TX
       mean of 174.0 ps at FF.
     - high
     - The macros' clock window is derived from full-10's arrivals with the 80 ps skew
       at SS and FF as its bound. Whatever that leaves is cut in the RTL (a register ahead
       of the write data) or budgeted, and the latency targets are kept.
     - Clock report, ``scripts/clock_report.sh``, on the release 1.4 run at SS and FF,
       lane skew against 80 ps. Hold-buffer classes before and after, in the release 1.4
       run record.
     - open: full-12a's clock report on the routed database gives lane skew 52.3 ps SS and
       56.6 ps FF; its write-data hold cells fell from 5,439 to 1,558 (``runs/hold_recovery.rst``);
       closes with the release 1.4 sign-off
   * - J3
     - The plan's figures were the closure run's, not full-10's. The 624 buffers of the
       two-corner ECO were the closure run's (full-10's ECO added 7), and the 3,400
       planned were five buffers on each macro input, which this work mostly removes, so
       a goal of 4,000 did not follow from what remains.
     - medium
     - The hold buffers of full-10's final database are classed first, by the method of
       the *Closure pass* run record, as the before table. The goal is set from the
       classes that sign-off's modes need.
     - The before table of full-10 in the release 1.4 run record.
     - closed: before table of full-10 (``runs/hold_recovery.rst``), goal set at 6,000
   * - J4
     - Counting the PIPE budgets from pclk in ``scan_shift`` too would give ports whose
       registers run on ``scan_clk`` a ``pclk_g6`` budget, timed only by the crossing bound
       with hold cut, and a minimum of 300 ps against the locked 0% of shift.
     - medium
     - The budgets count from the pins in ``func_g6`` and ``func_g5`` only. ``scan_shift``
       and its hand-off SDC keep 0 to 40% of the scan period on ``scan_clk``.
     - Sign-off ``sdc`` and ``constrained`` checks in every mode, on the release 1.4 run.
     - closed: sign-off ``sdc`` (32 of 32) and ``constrained`` (26 of 26) pass on
       full-12a
   * - J5
     - The PIPE RX port registers share their gated lane clock with the RX lanes'
       ``word`` registers. Delaying that subtree to close the class from ``word`` to the
       destriper spends the 6.4 ps left under the RX hold bound of 290 ps, which becomes
       sign-off hold once the budgets count from the pins. Moving the destriper earlier
       moves the RX mean, and the RX flit-layer tree target lies about 9 ps from each edge
       of its window at FF. The HB delay cells that *Twinberry-L0P clocking*, section
       'PIPE RX hold', plans are still on the flow's dont-use list.
     - medium
     - Only the destriper side moves, and the lane subtree keeps its arrival. The RX
       bound and the forwarded-clock windows are judged at SS and FF at the tree, before
       global routing. The HB cells are freed as that section states.
     - Clock report at the tree and on the routed database of the release 1.4 run, at SS
       and FF: ``rx_port_arrival_max_ps`` against 290 ps and the flit-layer tree windows.
     - closed on the routed database of full-12a, judged at the tree first: at the tree
       ``rx_port_arrival_max_ps`` read 308.9 ps SS (estimated wires) and the forwarded-clock
       maxima missed as in full-10; on the routed database 286.3 ps SS and 184.8 ps FF
       against 290 ps, and every forwarded-clock window met
