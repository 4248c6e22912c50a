Deskew depth at the first synthesis
===================================

The sizing rule sets ``DESKEW_DEPTH`` within 3 to 6 to the value whose cell count lies
nearest 50,000. The whole design was synthesized at each depth with the project's flow
settings (Yosys with ``read_slang``, LVT only, WC corner, no adder map, ``-noabc``), from
the RTL at commit 52121d5 with the RX egress rework that landed next. Each run was
``make do-yosys-canonicalize do-yosys`` of OpenROAD-flow-scripts with
``VERILOG_TOP_PARAMS="DESKEW_DEPTH N"``, four runs side by side.

=====  =======  =======  ==============  ===========================
depth  cells    flops    area (um2)      of which macros (um2)
=====  =======  =======  ==============  ===========================
3      59,661   11,392   14,356          6,533
4      62,393   11,936   14,704          6,533
5      65,173   12,489   15,074          6,533
6      68,423   13,017   15,477          6,533
=====  =======  =======  ==============  ===========================

Each step of depth moves the count by about 2,700 cells (eight lanes of 66 flops and their
read multiplexers). No depth in range comes near 50,000: the nearest, 3, is 19% over. The
standard-cell area at depth 4 (8,171 um2 before scan) matches the plan's estimate of about
9,000 um2 after scan, so the count, not the area, is off: ASAP7's cells are small, and a
quarter of them are the 512-bit multiplexers of the striping and de-striping paths.

Decision: the planned size in the specification is corrected to about 60,000 cells, and
the depth nearest it is 3, with which the RX absorbs 2 lane cycles of skew (2 ns at Gen6,
4 ns at Gen5). A bench build at depth 3 (the RTL and bench defaults changed in a scratch
copy) failed its skew run at start-up with a corrupted first flit, besides the six runs
that fail at depth 4 as well, so the default stays 4 until that is understood.

Not checked here: the counts are before scan, repair and the clock tree, which add cells.
