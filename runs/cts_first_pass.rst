First clock trees and global route
==================================

A first pass took the placed database through clock-tree synthesis and global route with
hooks that are not on main yet (branch ``wip-cts-rx``): macro clock pins detached before
the tree and hung on the nearest register-tree leaf after it, clock wire RC on M5,
``BUFx12f_ASAP7_75t_SL`` tree buffers, ``SKIP_CTS_REPAIR_TIMING`` with the SDC read again
after the tree, and a hold margin of 20 ps. The RTL was that of commit 3418e39 with later
edits; the figures are for orientation, not for the targets table.

==============================  ======================================================
step                            result
==============================  ======================================================
tree                            759 clock buffers and 29 delay buffers, 38 s
setup repair at SS              WNS -101.8 to +0.7 ps
hold repair                     stopped after 23 minutes at iteration 5,600: WNS -264.8
                                to -234.0 ps, 16,880 endpoints at the start
global route (unrepaired tree)  0 overflow on every layer, 585,036 um, M7 at 0.22%
setup at global route, SS       WNS -76.7 ps on tx_lclk_g6
hold at global route            -265.6 ps SS, -194.5 ps FF (lane-mux synchronizers)
==============================  ======================================================

=========================  ==================  ==================
tree                       SS min / max (ps)   FF min / max (ps)
=========================  ==================  ==================
tx_lclk_g6 registers       312.9 / 359.9       194.6 / 230.2
rx_lclk_g6 registers       302.1 / 335.4       183.4 / 212.8
both lane trees, skew      57.8                46.9
apb_clk registers          145.1 / 170.2       88.3 / 109.9
=========================  ==================  ==================

Diagnosis: the tree builder balanced the 22 mux control flops on pclk_g6 against the lane
trees with 20 delay buffers, which caused the large hold misses on the mux synchronizers.
The next pass must keep those flops out of the balancing. The TX tree misses the 350 ps
insertion limit by 10 ps at SS, and the RX port registers arrive at 302 to 335 ps, above
the 290 ps that PIPE RX hold allows, so the planned delay cells on the ``pipe_rx_`` inputs
are needed. Hold repair at a 20 ps margin over 16,880 endpoints, most of them scan-shift
and macro inputs, is too slow in one pass.

Not run: detailed route, DRC, fill, GDS and any sign-off check after placement. The
forwarded clocks' arrival was not measured, because the report script found no path to
``fl_tx_clk`` and ``fl_rx_clk``.
