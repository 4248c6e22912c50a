Closure pass
============

The closure pass (run ``closure``) took the RTL from synthesis to GDS and through the own
checks in one ``make -k -j2 signoff SIGNOFF_FLAGS="-j 11 --record --release"`` from an
empty build folder, in a checkout where the lock check runs. The sign-off command refused
that pair of flags, so its recorded run and its release run were started by hand on the
same database (`Sign-off`_). Its flow, constraints and RTL are
those of 50c2baf. The checkout moved to 6b04c53 while the flow ran, before the ECO stage,
which therefore read 6b04c53's ``flow/eco_repair.tcl`` (9ac97f3). The testbench, pending list
and sign-off configuration are 6b04c53's. Two probe runs from the same inputs judged the
changes at the clock tree and at global route first (``probe-1`` and ``probe-2`` in the
table of runs).

Flow
----

The flow took 1 h 58 min on 8 threads from 20:49 UTC: synthesis 1.5 minutes, floorplan
1 minute, placement 4 minutes, the clock tree 15.5 minutes (8 to build and hook up, 5 for
the repair passes, 2 for the clock report), global routing 20 minutes (5 to route, 15.5
for the repair passes), detailed routing 43 minutes, the ECO stage 29 minutes and the final
report and GDS 4 minutes. Full-4 took 3 h 14 min.

=============================  ============  ============  ===================================
stage                          setup (ps)    hold (ps)     note
=============================  ============  ============  ===================================
clock tree, one corner a pass  +4.5 SS       +7.9 SS,      2,138 hold ends at FF (7,685 in
                                             0.0 FF        full-4), 8,715 hold buffers
global route, one corner a     +2.7 SS       +27.4 SS,     0 overflow, 611,987 um; 2,200 hold
pass                                         +8.8 FF       ends at FF, 2,441 hold buffers
routed, before the ECO         +30.3 SS      -9.4 SS,      0 violations, 487,023 um,
(extracted, one corner a                     -12.0 FF      766,496 vias
session)
after the ECO (extracted,      +32.1 SS      +20.3 SS,     0 violations, 487,673 um,
one corner a session)                        +4.9 FF       770,001 vias
=============================  ============  ============  ===================================

The routed hold misses were one scan input at SS (``scan_in[11]`` into
``u_rx_path.g_lane[6].u_lane.in_sync[1]``, -9.4 ps) and five shift paths into RX lane flops
at FF (-12.0 ps at worst). Full-4 routed 507,150 um and 818,070 vias after its ECO.

Misses of the third pass, by class
-----------------------------------

Shift hold on ``pipe_phy_status``
  Sign-off of full-4, ``scan_shift`` at SS (``timing/scan_shift/SS/hold.rpt``, in ns)::

    0.1433    0.1433 v input external delay
    0.0000    0.2255 v u_link_ctrl.u_phy_status_catch.seen$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)
    0.0144    0.3117 ^ clkbuf_regs_0_pclk_g6/Y (BUFx12f_ASAP7_75t_SL)    after 20 delaybuf_*_pclk_g6
    0.0002    0.3421 ^ u_link_ctrl.u_phy_status_catch.seen$_SDFFE_PN0P_/CLK (DFFHQNx1_ASAP7_75t_L)
             -0.1406   slack (VIOLATED)

  Shift counts this port from ``pclk_g6``'s mean arrival, which lies by the root with the
  mux handshake flops, while the catch register hangs with the lane registers 199 ps
  later at SS. The flow gave the port only its functional budget (300 ps from the pin).
  The flow's constraints now count it from the catch register's clock pin, 200 ps before
  and after it. OpenSTA keeps one input delay a clock edge on a port, so the reference
  pin takes both bounds; in the first probe only the minimum was moved, the maximum then
  counted 450 ps from the catch register as well, and the fast corner's hold buffers broke
  setup at SS by 104.2 ps. Both bounds are set in the closure run.

  ================  ==========================  ==========================
  corner            full-4, hold in scan_shift  closure, hold in scan_shift
  ================  ==========================  ==========================
  SS                -140.6 ps                   the end's worst hold +263.2 ps
                                                (from ``warm[0]``)
  TT                -116.6 ps                   +170.5 ps
  FF                -108.6 ps                   +108.9 ps
  ================  ==========================  ==========================

  The path now carries 25 hold buffers; setup into the same end in ``scan_shift`` is
  +136.4 ps at SS and +368.3 ps at FF (sign-off, ``timing/scan_shift/*/setup.rpt``).

Clock slew at TT on the apb leaf of the instruction macros
  Both instruction macros' clock pins hung on ``clknet_leaf_29_apb_root_clk``, 39 and
  42 um from their nearest register. The clock report now reads the slew at TT on the
  tree's estimate, which found the same pin on full-4's tree (65.6 ps, 1 pin over) and
  the full miss on its routed database (78.9 ps, 7 pins, as sign-off). Each macro now has
  a ``BUFx12f`` of its own beside its pin, fed from the net above its leaf.

  ==============================  ================================  ================================
  figure                          full-4                            closure
  ==============================  ================================  ================================
  clock report on the tree, TT    65.6 ps, 1 pin over               31.8 ps, 0 pins over
  sign-off, TT, every mode        78.9 ps, 7 of 11,407 pins over    35.6 ps, 0 pins over
  worst pin                       ``memory_write_data[11]`` on      ``g_lane[7].u_lane.armed`` on
                                  the apb leaf of both macros       its lane's gated leaf
  ==============================  ================================  ================================

  The three sequencer macros' clock pins now read 27.4 ps of slew at SS (not judged, their
  Liberty allows 227 ps).

Two-corner repair
  With both corners loaded, OpenSTA gives the lane clocks generated on the mux outputs the
  slow corner's latency at the fast corner (153.5 ps against 79.1 ps at
  ``u_tx_clock_mux.u_join/Y`` on full-4), so the tree's repair found 7,685 hold ends and
  stopped with RSZ-0064 at -120.5 ps on a synchronizer's first stage, and global route's
  repair found 865 ends more. ``flow/repair_corners.tcl`` now repairs after the tree and
  after global routing in sessions that load one corner each: setup at SS, hold at FF,
  both at SS, hold at FF, setup at SS, and a report at FF. Global route's passes route the
  block afresh at their start and route the nets they change incrementally; the
  incremental router stopped with GRT-0183 (heap underflow) on routes read from the
  database in the first probe.

  =====================================  ====================  ====================
  repair                                 full-4 (two corners)  closure (one a pass)
  =====================================  ====================  ====================
  hold ends found at the tree            7,685                 2,138
  end of the tree's repair               RSZ-0064, -120.5 ps   0.0 ps at FF
  hold ends found at global route        865                   2,200
  hold buffers, tree and global route    16,034 and 2,085      8,715 and 2,441
  cells after global route               not recorded          76,660
  =====================================  ====================  ====================

  Global route now finds more ends, because the tree repairs hold to 0 ps on placement
  estimates and global route to the 10 ps margin on its routes.

Hold buffers
  The hold buffers of full-4's and the closure's final databases were counted and classed
  the same way: each chain of ``hold*`` buffers (all ``BUFx2_ASAP7_75t_L``, 0.0729 um2) was
  walked to its timing ends and starts, and classed by the end that the flow's two-corner
  view sees worst, timed on ``6_final.odb`` with its SPEF and the flow's constraints. The
  causes of full-4's classes come from its sign-off reports and the flow's logs:

  - Replay SRAM inputs: the write data comes straight from ``fl_tx_data``, and the macros
    hung on slow TX leaf buffers (48 to 80 ps a stage) and were clocked 25 to 35 ps after
    the TX registers' mean, against 50 ps of macro hold. An OpenSTA session on full-4's
    sign-off database, SPEF and func_g6 constraints at FF::

        48.0  196.2 ^ clkbuf_leaf_52_net1721_regs/Y (BUFx12f_ASAP7_75t_SL)
         8.8  204.9 ^ u_tx_path.u_replay.g_macro[0].u_sram.u_macro/clk (fakeram_256x128)
        50.0  254.8   library hold time
        34.9   slack (MET)        fl_tx_data[5] to wd_in[5], 9 hold buffers

    Each macro is now clocked from the net above its leaf through a buffer of its own.
  - PIPE RX inputs and the other data ports in shift: the flow's shift budgets counted
    from the lane clocks' means moved by -50 ps (RX) and -25 ps (TX), 27 to 35 ps stricter
    than sign-off's mean over every register. Now -25 and -10 ps, from full-4's measured
    means (RX lanes +22.9 ps SS and +14.8 ps FF from that mean, TX +3.3 and +2.4 ps).
  - Scan shift paths (SI): chains hopped between a lane gate's subtree and the ungated
    subtree, which part at the mux output, so those checks got no common-path credit past
    it (the same kind of session in scan_shift at FF, ``g_lane[3].word[32]`` to
    ``u_destriper.data[109]/SI``: launch 187.9 ps, capture 230.8 ps, CRPR -13.8 ps, 3 hold
    buffers). Chains are now stitched one clock net at a time in each strip, which cut the
    hops from 1,212 to 37 on full-4's placement. Most other SI buffers were single buffers
    from the tree stage's 10 ps margin on placement estimates; the tree now repairs to
    0 ps and global route to 10.
  - ``scan_in`` ports: the flow counted them from ``scan_clk``'s mean, which after the tree
    is the sequencer's alone, 59 to 90 ps before sign-off's mean. The lane chains' inputs
    now count from their lane copy.
  - Two-corner artefact: ends that only the two-corner session failed (above).

  ==========================  ==============  ==============  ==================  ==================
  class                       full-4 buffers  closure         full-4 tree / GR /  closure tree / GR
                              (um2)           buffers (um2)   ECO                 / ECO
  ==========================  ==============  ==============  ==================  ==================
  replay SRAM inputs          6,319 (460.7)   4,978 (362.9)   6,188 / 127 / 4     4,649 / 322 / 7
  PIPE RX inputs              4,296 (313.2)   2,998 (218.6)   3,312 / 984 / 0     2,724 / 274 / 0
  scan shift paths (SI)       3,777 (275.3)   1,035 (75.5)    3,721 / 56 / 0      88 / 947 / 0
  ``scan_in`` ports           227 (16.5)      39 (2.8)        103 / 124 / 0       15 / 14 / 10
  two-corner view             1,550 (113.0)   1,166 (85.0)    985 / 565 / 0       387 / 155 / 624
  data ports in shift         393 (28.6)      290 (21.1)      381 / 10 / 2        242 / 43 / 5
  data ports, functional      150 (10.9)      118 (8.6)       121 / 29 / 0        62 / 55 / 1
  other                       1,414 (103.1)   1,179 (85.9)    1,223 / 190 / 1     548 / 631 / 0
  total                       18,126          11,803          16,034 / 2,085 / 7  8,715 / 2,441 /
                              (1,321.4)       (860.4)                             647
  ==========================  ==============  ==============  ==================  ==================

  ================================================  ===========  ===========
  figure                                            full-4       closure
  ================================================  ===========  ===========
  standard cells (no taps, decaps or fill)          78,632       72,631
  hold buffers' share of them                       23.1%        16.3%
  routed utilization (cells, taps and macros)       53.27%       51.90%
  ================================================  ===========  ===========

  Full-4's record gave 18,821 hold buffers; its database holds 18,126 named ``hold*``, the
  figure used here. In the closure run the class named after the two-corner view keeps
  542 buffers that the one-corner passes added on sequencer-to-lane shift paths, which
  they need, and 624 that the ECO's two-corner repair added (above), of which about 600
  have 38 ps or more of slack on their own corner. The RX lanes' ``word`` to the
  destriper's ``data`` (in "other") rose from 874 to 1,080 buffers on 491 ends against
  389; the registers' mean arrivals match full-4's within 1 ps, and the cause was not
  found. ``pipe_phy_status`` carries 25 buffers against 2, as intended. The sequencer's
  early shift clock (its chains reach the lane registers 59 to 90 ps before the mean) is
  not changed; a scan-only delay on the sequencer's clock mux would save an estimated 800
  to 1,000 buffers more and needs a run.

Forwarded-clock windows
  *Twinberry-L0P clocking*, section 'Forwarded clocks', now derives the flit layer's tree
  windows and the forwarded-clock pin windows from the flit ports' budgets, full-4's routed
  arrivals and a flit layer assumed to be built like the block; the assumptions are
  stated there. The derivation puts full-4's RX figure of 83.8 ps at FF outside the
  window, as the other three M - A figures, and sets tree targets of 68 and 87 ps (TX, RX)
  at SS and 46 and 58 ps at FF. The clock report on the closure's routed database
  (``scripts/clock_report.sh --odb 6_final.odb``, slow and fast) passes every pin-arrival
  window, and each tree target lies inside its window except one: at FF in func_g6 the
  TX window starts at 46.2 ps, 0.2 ps above its 46 ps target. The check reports it as a
  miss, and the window was not restated.

ECO stage
  The stage measured the routed database at each corner in a session of its own and found
  hold misses at both (above). Since both corners missed, its repair session loaded both,
  and that session again gave the generated lane clocks mixed latencies: it found 534 hold
  ends (-56.0 ps at worst) and added 647 hold buffers, most of them on ends that neither
  corner alone fails. It then routed only the 1,252 nets on new or moved cells, keeping
  every other wire: pin access, then iterations of 920, 202, 189, 3 and 0 violations, 19.6
  minutes. The stage measured the result at each corner (+32.1 ps setup and +20.3 ps hold at
  SS, +4.9 ps hold at FF) and took 29.0 minutes, against 70 for full-4's, which destroyed
  every wire for 19 buffers and measured nothing. A repair one corner a session ahead of a
  single routing step would avoid the two-corner buffers; it is not written yet.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, checked against each folder's
``sta.tsv``):

==========  ======  =========  ==============================================================
mode        corner  slack      path and what limits it
==========  ======  =========  ==============================================================
func_g6     SS      +32.1 ps   setup, ``u_ack_capture.ack_seq[0]`` to a TX lane register
                               (tx_lclk_g6): a logic path of 863 ps with no hold buffer
func_g6     SS      +25.6 ps   hold, ``u_restriper.beat[461]`` to ``beat[353]/SI``: a shift
                               path between two flops of one lane, 27.5 ps of CRPR credit
func_g6     FF      +256.5 ps  setup, ``fl_rx_ready`` to ``u_egress.fl_rx_data[51]``: the 40%
                               input budget
func_g6     FF      +6.1 ps    hold, ``u_restriper.beat[347]`` to ``beat[348]/SI``: a direct
                               shift path with one hold buffer
func_g5     SS      +32.1 ps   setup, as func_g6 (the Gen6 lane clock stays defined)
func_g5     SS      +25.6 ps   hold, as func_g6
func_g5     FF      +413.1 ps  setup, ``pipe_phy_status`` to its catch register: 25 hold
                               buffers against 45% of ``pclk_g6``
func_g5     FF      +6.1 ps    hold, as func_g6
scan_shift  SS      +136.4 ps  setup, ``pipe_phy_status`` to its catch register, as above
scan_shift  SS      +4.4 ps    hold, ``scan_in[10]`` to ``g_lane[5].u_lane.in_data[44]/SI``:
                               the port's shift budget from the mean of every register,
                               one hold buffer
scan_shift  FF      +368.3 ps  setup, ``pipe_phy_status``, as above
scan_shift  FF      +1.7 ps    hold, ``fl_tx_data[311]`` to ``wd_in[55]`` of replay macro 2:
                               the macro's 50 ps hold behind 8 hold buffers; the flow's
                               -10 ps TX offset left 5.5 ps in its own view
==========  ======  =========  ==============================================================

Setup binds at SS on logic paths and hold at FF on shift paths and the replay macros'
write data. The worst hold in every mode is under 7 ps at FF, so the flow's shift offsets
keep little margin over sign-off's means there.

Sign-off
--------

``signoff run signoff/twinberry_l0p.toml -j 11 --record`` on the closure's database took
35 minutes and gave **SIGNOFF PASS**, 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable. Its figures are in ``runs/signoff.csv``:

=============================  =====================================================
figure                         value
=============================  =====================================================
setup, worst (func_g6, SS)     +32.1 ps
hold, worst (scan_shift, FF)   +1.7 ps
clock slew at TT               35.6 ps, 0 of 11,407 register clock pins over 60 ps
port skew                      within every bar (lane clocks 13.7 to 23.5 ps of 50)
synthesized cells              60,164 (54,961 buffers and ties aside)
cell area                      9,794.1 um2
wire                           487,674 um, 770,001 vias, 0 violations
power (workload, TT)           62.07 mW
static IR drop                 VDD 2.39% (16.7 mV), VSS 1.93% (13.5 mV)
coverage                       99.87% lines, 99.41% branches
mutants                        29 of 30, 19 of 20 in control
die area                       33,646 um2 (goal at most 33,647)
=============================  =====================================================

The lock check ran (2 of 2 items) in this checkout. The release run on the same database,
``signoff run signoff/twinberry_l0p.toml -j 12 --release`` (33 minutes), gave SIGNOFF PASS,
29 checks, the record check among them (19 of 19 figures within 2% of
``runs/signoff.csv``).

A second draw of the sampled checks on the same database, ``signoff run
signoff/twinberry_l0p.toml --seed 2 --only mutants,gatesim,rtl -j 3`` (18 minutes), ended
in SIGNOFF FAIL:

- gatesim, 22 of 24: bench run ``df`` fails on the synthesized and the final netlist from
  random start 8 (``corrupted flit at fl_rx (expected partner flit 3083, no identity in
  beat 0)`` at 39,576 ns, 18.5 ns after the link came up at x4). This is a design fault in
  RX alignment, older than the freeze: the same run fails on the RTL with
  ``+verilator+seed+8`` and on the frozen RTL. The first word of the first flit after
  training, a flit that puts an ordered-set header on lane 2 at x4, voted to ALIGN on lane
  2. The destriper clears ``training_seen`` only at ``flit_start``, several cycles later,
  so the lane opened an alignment window, every lane stalled, and the three-entry deskew
  FIFOs each dropped a word. This breaks the specification's rule that data inside a flit
  cannot open a window (*Twinberry-L0P specification*, 'Framing'). A lane-front register
  that blocks ``align_hit`` on the word after a DF removed it in RTL runs (the 12 bench
  runs, ``shed`` and ``sweep`` from five starts each, and ``df`` from 40 random starts);
  it has not been through synthesis or the flow, and later words of that first flit are
  still unguarded.
- mutants, 25 of 30 (85% needed); control 17 of 20 passes. The survivors of this draw are
  an inverted bit of the OS header match in the RX lane, an IRQ set bit stuck at 0, an
  instruction macro's enable stuck at 1, ``test_mode`` inverted at the RX scan clock gate
  and a constant bit of the width policy's product.
- rtl, 7 of 7, passes.

The drc windows of another draw were not run: the router of the ECO stage and the
sign-off's own drc share the machine's memory, and there was no time left for a draw on
its own.

Own checks on the final database (``make checks``, then the commands after the one that
failed, run by hand):

=============================  ================================================================
check                          result
=============================  ================================================================
floorplan, placed and final    19 of 19 and 18 of 18 pass
SLVT share                     pass
scan shift through 16 chains   pass (11,345 flops)
four-state reset simulation    **fail** on the synthesized netlist: ``fl_tx_ready``,
                               ``pipe_tx_data_valid`` and ``pipe_tx_elec_idle`` X from
                               330.75 ns, 18,099 failures; passes on the RTL
clock report (SS and FF)       **fail** on one figure: the FF window of the flit layer's TX
                               tree starts at 46.2 ps, 0.2 ps above its 46 ps target; every
                               other figure passes (lane skew 40.8 ps SS, insertion up to
                               323.3 ps, PIPE RX registers 284.6 ps of 290)
gate-level rate-change test    pass: 20 switches, 100,451 pulses at each mux output,
                               narrowest 0.500 ns high and low, 17,628 design flits and 18,986
                               partner flits delivered in order, none lost or duplicated
link-reset runt test           pass
=============================  ================================================================

The reset simulation fails on four-state pessimism, not on the design. Synthesis of the
current RTL folded the synchronous reset of three APB command toggles
(``cmd_retrain_tgl``, ``cmd_realign_tgl``, ``cmd_phy_clear_tgl``) into their own feedback,
so that during reset D is QN and not QN, 0 for either value but X from an X start; the
toggle synchronizers then carry the X into the link controller and the TX. Forcing the
three D nets to 0 or to 1 for 100 ns in reset made the run pass both ways, and the frozen
RTL's netlist, where the reset term stays outside the feedback, passes. The check stays
as it is and fails.

What is open
------------

- The RX alignment fault above: a design fault that corrupts flits, with its proposed fix
  not yet run through synthesis and the flow, and no directed bench run that reaches it
  on every seed.
- The second draw's mutant survivors (25 of 30) need better tests.
- The ECO stage's repair loads every corner that misses in one session; a repair one
  corner a session ahead of a single routing step is not written.
- The four-state reset simulation fails on the netlist's pessimism; a check that starts
  every register at 0 and at 1 and needs both to pass would still catch a real
  dependency on power-up state.
- The clock report's TX flit-layer window at FF misses its target by 0.2 ps.
- The hand-off Liberty models' output delays leave out the wire to the pin (release
  record).
- PIPE budgets name the lane clocks generated at the mux outputs, so OpenSTA adds the
  98 ps from the pclk pin to the mux (SS) to their launch; counted from the pin, PIPE RX
  hold would read +160.7 ps and PIPE TX output setup +116.7 ps on full-4's database, both
  still passing. Not changed.
- Hold at FF is under 7 ps in every mode, and the flow's -10 ps TX shift offset left
  1.7 ps at sign-off on a replay macro's write data.
