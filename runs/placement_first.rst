First placements at 1 GHz
=========================

The floorplan is a 253.152 x 126.36 um core (die 257.472 x 130.68 um) with the sequencer
in the west 50 um, the RX in the middle 90 um and the TX in the east 113 um. The four
256x128 replay macros stand in two facing pairs (MY, R0, MY, R0) at y = 32.4 um with
15 um pin channels; the three 256x32 sequencer macros sit in the north-west corner. Scan
flops were swapped in after the floorplan (11,876 flops) and stitched into 16 chains of
557 to 806 flops after global placement. Utilization at placement is 49.4% (9,141 um2 of
cells and taps plus 6,671 um2 of macros over 31,988 um2).

Timing was read with OpenSTA on the placed database at SS, with placement parasitics and
ideal clocks, in func_g6 (``build/flow/timing/placed_ss.tcl``).

=========  ========  ========  ==============================================================
run        WNS (ps)  TNS (ps)  worst path
=========  ========  ========  ==============================================================
place-v2   -63.1     -1,377    TX scheduler: slot decision into the training registers
place-v3   -51.1     -213      ``u_tx_path.u_replay.ack_ignored`` counter and the TX
                               monitor's ``gap_estimate`` (saturating adds)
place-v5   +28.0     0         none negative
ci-715be5b -53.5     -167      ``ack_ignored`` again: a 10-bit window subtract (a ripple of
                               nine MAJ cells, 320 ps) feeds the saturating increment of the
                               ignored-ACK counter in the same cycle
=========  ========  ========  ==============================================================

From v2 to v3 the TX scheduler's slot decision was restructured so that the replay
decision reaches one flop per lane instead of about 250 (the withdraw rule), which took
the TX scheduler off the worst list. From v3 to v5 the RX egress was reworked and the
saturating counters no longer set the worst path. func_g5 has no negative slack at v5.
ci-715be5b is the placement that CI's own run made from a clean checkout of commit 715be5b
(``.ci/run``, 8 threads), read with the same script. Its RTL is the one that lands; v5 read
a working tree with RX edits that were not committed, and its better slack did not carry
over. The fix is in the RTL: register the ignored decision and count it one cycle later,
which takes the subtract and the increment apart. func_g5 has no negative slack there.

The worst hold slack before the tree is -18 ps, which hold repair after the tree will
take up.

Not checked at this stage: the clock tree, routing, hold repair, the power grid's DRC and
drop. Global placement estimated a routing overflow of 11 to 14, and no global route was
run. SLVT was 6 of 61,342 cells.
