# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![routed layout of full-19](runs/routed.png)

**Status: main is signed off; the clock report fails one figure.** Main carries a fifth
round of RTL repairs (`runs/rtl_repairs.rst`, 'Fifth round of repairs'). Its layout, run
full-19, is `make final` from an empty build folder at 5c7d362 (the flow's inputs are those
of 71813e7), then `make -k -j2 signoff` in the same checkout at 71813e7 (`runs/rtl_repairs.rst`,
'Layout of the fifth round'). Its sign-off: **SIGNOFF PASS** (28 checks) in func_g6,
func_g5 and scan_shift. `checks` fails on the clock report alone: lane 6's `elec_idle`
port register is clocked at 293.3 ps at SS in func_g6, over the 290 ps bound that the
report derives for a short input path (*Twinberry-L0P clocking*, 'PIPE RX hold'). Sign-off's
hold check on that input, timed from the pin, passes; the flow's hold repair put three
delay cells on it, as that section plans for a late tree. The other own checks pass: gate-level
rate-change test, scan shift, reset simulation, SLVT share, floorplan and mux runt. The
hand-off views were last built from full-17's final database (`make views-check` at
91ab95b, 32 of 32) and not for full-19. No ECO script or metal change outside the flow's
own stages was needed: the ECO stage and the final stage's renaming of the lanes' MARK vote
registers run in every build. The targets table gives full-19's figures. The last layout
with every own check passing is full-18 (`make -k -j2 signoff` at e533e69, the RTL of
cdcbbf9 before this round, `runs/runs.rst`).

The fifth round mends the RX alignment window that counted with lanes from two ALIGN sets
when the partner started its training again a few lane cycles after an ALIGN and the
alignment was dropped between the lanes' copies of it. A lane that found ALIGN in the
DESKEW_DEPTH - 1 cycles before a window opens is barred from it, and a window with a barred
lane does not count (*Twinberry-L0P specification*, 'Training and alignment').
`align_restart` fails on the RTL before the round, and `align_restart +double=1` on the
RTL with the bar alone; both are in the second bench and in `make bench-depth`.

The fourth round mends two faults of the wait after a MARK, each with a bench run that
fails on the RTL of 6e9cf1c: at DESKEW_DEPTH 5 and 6, a width increase in which both ends
widen kept the link down, because the wait still ran when the partner's restarted training
sent its next ALIGN (`widen_restart`, run at DESKEW_DEPTH 6 by `make bench-depth`); and the
aligned RX opened a window on the ALIGN right behind the partner's MARK pair of a decrease
and failed the shed lanes (`mark_align`, at three widths in the second bench).

Main carries thirteen repairs of the RTL since release 1.3, each with a bench run that fails
on the RTL before it: the RX alignment windows after a width decrease, after an alignment
drop and on flit payload; the ordered-set majority with failed lanes; the shed lanes'
lockstep; training on the partner's markers of a width increase; the received-set queue;
the link-reset flag; the idle period's first block; the replay timer; the first Gen5 block
after a rate switch; and a comment of the constraints.

The second round mends six more, each with a bench run that fails on the RTL of 7c30fc7: a
lane's flit follower out of step after a width decrease (`follower`); a window that does not
count stalling the lockstep read until the deskew FIFOs overflow (`align_pair`); a window
opened as one that does not count closes (`restart`); a NAK outside the held window delaying
a waiting replay past 7 cycles (`nak_ignore`); ALIGN look-alikes in the partner's flits
after the lane reset or a retrain (`align_idle`, the rule of 7a05c1d again); and a Gen6 x8
to x4 switch with MARK copy 0 lost and copy 1 unreadable on a shed lane (`shed_lost`).

The third round mends two more, each with a bench run that fails on the RTL of 3770886: a
lane whose own copies of the partner's MARK pair are two header bits off follows the flits
out of step after a width decrease and is failed by the next training (`follower
+input=D`); and a realign command that lands while the partner's MARK pair of a width
decrease is on its way through the RX, or before the RX aligns again, loses the markers
(`mark_race` at three widths). Sign-off's coverage and mutants checks run the runs of all
three rounds in the second bench, with `follower +input=E`, `mark_race +train=1` and
`stray_mark` as guards. full-16 laid out the third round (RTL of 232f542, signed off in
the make run at 96c6d3b).

The ECO stage had dropped full-13's round because its router stopped at the third
iteration with one short left. Its first two iterations pass over the whole block and the
later ones only around the violations, and the fourth cleared the short, so the stage of
20c4321 lets it run up to 21 (`runs/rtl_repairs.rst`, 'Layout of the repaired RTL').
To rebuild full-13b, check out 7c30fc7 with an empty `build/` and run `make -k -j2
signoff`: the inputs of the stages to routing are those of f90e2a4, so the make run repeats
full-13's stages and then runs the ECO stage of 20c4321.

Release 1.3 (run full-10) took full-9's routed database through the ECO stage that routes
only the nets its repair changes (flow at b1fc9e7), then the final stage, sign-off and the
own checks, in one `make -k -j2 signoff` in full-9's checkout: **SIGNOFF PASS** (28
checks) and `checks: PASS`; on the same database `make release` passed 29 checks with the
release bars. The record is `runs/eco_incremental.rst`. All 23 view checks of its
hand-off views pass (`runs/views_full10.rst`). The picture is full-19's routed layout (the
commands of `make routed-picture`), and `runs/signoff.csv` holds full-19's sign-off
figures.

Release 1.2 (run full-9, one `make -k -j2 signoff` from an empty build folder at
2a28b8c, sign-off at b6f37fc) passed sign-off, the release bars (29 checks) and a second
draw of the sampled checks; its record is `runs/release_1_2.rst`. To rebuild it, check out
b6f37fc with an empty `build/` and run `make -k -j2 signoff`, then `make release` and
`make -j2 views views-check`. To rebuild release 1.3, do the same at 3c838c9 (any commit
from b1fc9e7 to 3c838c9 gives the same database): from an empty build folder the make run
repeats full-9's stages to routing and then the ECO stage. Commits after 3c838c9 change the
constraints and the flow, so they build another database.

## Release 1.4

Release 1.4 counts the PIPE budgets from the pclk pins and recovers hold buffers. The bench
and its cases are locked as they stand at 3c838c9 (`signoff lock` passes), and open items
go in `tb/pending`. Run full-12 is main built by one `make -k -j2 signoff` from an empty
build folder at 4befaf3; its stages to routing repeated full-11b's figures. Its ECO stage
then ran at 36b71bc (full-12b), after the stage of 4befaf3 had dropped its round (full-12a).
The records are `runs/hold_recovery.rst` and `runs/eco_router_reports.rst`.
To rebuild full-12b, check out 36b71bc with an empty `build/` and run `make -k -j2
signoff`: no input of the stages to routing changed between 4befaf3 and 36b71bc. From a0a098d
on, the ECO stage differs, so `make` redoes the ECO and final stages.

| item | state | figures |
|---|---|---|
| PIPE budgets from the pclk pins | in sign-off's, the flow's and the hand-off constraints (`sdc/twinberry_l0p.tcl`); paths between the rate's PHY clock and the idle rate's lane clocks are held to one Gen5 period, as a crossing (*Twinberry-L0P clocking*, 'Port budgets') | sign-off of full-12b: PIPE RX hold +127.4 ps SS, +180.3 ps FF; PIPE TX output setup +84.1 ps SS, +291.9 ps FF (func_g6); full-10 with the pin budgets gave +119.9, +172.8 and +72.7 ps SS, and with the old reference +237.0, +235.7 and +188.5 ps |
| before table of the hold buffers | done by the closure record's method, with a sign-off-mode column and a removal estimate (`scripts/report/hold_buffers.sh`) | full-10: 11,896 buffers, of them 5,439 on the replay macros' write data and 2,410 on the PIPE RX inputs; 11,894 on paths that a sign-off mode checks, about 5,556 removable by estimate |
| after table of the hold buffers | done on full-12a's final database, the routed database before the ECO round | 4,507 cells (460.2 um2): 1,558 on the replay macros' write data, 514 on the PIPE RX inputs, 977 on the shift paths, 718 in the two-corner view, 471 on lane `word` to destriper `data`; every one on a path that a sign-off mode checks, about 1,674 removable by estimate |
| hold repair in sign-off's modes | tree, global route and ECO stage, one mode and corner a session; shift sessions keep every register clocked (review J1) | full-12: 11,455 of 11,455 registers clocked in every shift session of the tree, global-route and ECO stages; `scan_clk` mean 195.4 ps FF and 302.9 ps SS on the routed database, as sign-off's |
| hold cells | HB1xp67 to HB4xp67 freed for hold repair alone | full-12: 3,172 at the tree, 4,507 after global route, none added by detailed routing |
| replay macros' write data | window derived from full-10 (*Twinberry-L0P clocking*, 'Replay macro clock'); a tree trial broke the 80 ps lane skew (93.8 ps) and a write-data register would take NAK to replay to 8 cycles, so the rest is budgeted as hold cells | 1,558 cells against full-10's 5,439 BUFx2 |
| lane `word` to destriper `data` class | cause found (the gated and ungated RX subtrees part at the mux output); a tree trial moved nothing; left to hold repair | 471 cells against 984 |
| goal of at most 6,000 hold buffers | met at the tree (3,172), at global route (4,507) and in the final database (4,512), with every check of sign-off but `slack` passing | full-12a, full-12b |
| the ECO router's reports on untouched clock wires | counted, measured and their cause found; the ECO round takes the tree's non-default rule off the nets that it does not route (`runs/eco_router_reports.rst`) | full-12a's round: 124 (111 M2, 13 M1), every clock-net shape in them written without the rule and closer than its 36 nm; 118 meet the kit's spacing, 4 diagonal M2 pairs are not decided by the measurement, 2 on one net's joined shapes not measured; with the rule off: 0 |
| ECO round in sign-off's modes | full-12a's round left two M2 shorts on a changed net and was dropped, so hold in `scan_shift` at FF stayed at -0.8 ps; the stage of 36b71bc reroutes the nets of the cells under such a short and runs three router iterations; its second round was dropped for three unrouted nets, which the stage at the head of main mends (not run) | full-12b: round 1 routed with no violation (5 hold cells); after it setup -0.7 ps SS (func_g6), hold +4.9 ps FF; round 2 (one hold cell, one cell to SLVT, +2.0 ps setup) routed clean but left the swapped cell's nets unrouted |
| sign-off of full-12b (`make -k -j2 signoff`, ECO and final stages of 36b71bc on full-12's routed database) | SIGNOFF FAIL on `slack` alone; `checks: PASS` | setup in func_g6 at SS -0.73 ps (`fl_tx_valid` to `u_tx_path.u_scheduler.train_block[3]`); every other check passes, hold in every mode and corner among them |
| release 1.4 (`make signoff`, `make release`, views, a further draw) | not made: sign-off fails by 0.73 ps | two drc draws (`--seed 3`, `--seed 4`) on full-12a's layout passed |

## Targets

Figures are run full-19's (its sign-off in the make run at 71813e7) unless a row names
another run.

| target | limit | measured | run |
|---|---|---|---|
| flit interval at Gen6 x8 | 4 cycles | 4 | sign-off, bench `workload` |
| flit interval at Gen6 x1 | 32 cycles | 32 | sign-off, bench `g6_x1` |
| flit input to PIPE output at x8 | 4 cycles | 2 (sign-off's figure; 3 at worst over the bench runs) | sign-off |
| NAK to first replayed beat | 7 cycles | 6 (sign-off's figure; 7 at worst over the bench runs); 7 proved at x8 at both rates by the pipeline model, with the MARK pair of a width switch | sign-off; `make model` at 5005373 |
| coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off |
| mutants | 85% of all, 70% in control | 29 of 30 (96.7%, the ALU's SLT select set aside by rule), 19 of 20 (95.0%). The survivors, the OS strobe's `live_tx` and the partner-reset detector's reset, are argued in `tb/README.rst` | sign-off |
| cells | about 50,000 planned | 62,202 after synthesis (sign-off's count) at `DESKEW_DEPTH` 3; 67,346 standard cells placed, 4,475 of them hold cells (456.7 um2) | sign-off; hold-cell count on the final database |
| lane clock, setup at SS | 1.0 GHz | setup passes in every mode and corner, worst +11.1 ps (func_g6 and func_g5, SS) | sign-off |
| hold at every corner, every mode | no violation | passes in every mode and corner, worst +5.1 ps (every mode, FF); +23.2 ps at SS | sign-off |
| utilization | 50% | 51.4% routed (cells, taps and macros) | sign-off |
| outline | 2:1, long edges north and south; die area at most 33,647 um2 | core 253.15 x 126.36 um; die 257.47 x 130.68 um, 33,646 um2 | sign-off |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | floorplan check |
| SLVT share | at most 32% of cells | 1.66% (1,121 of 67,346 cells) | SLVT check |
| clock slew | 60 ps at TT | passes (sign-off's clocks check); the clock report gives 31.9 ps SS and 25.9 ps FF worst | sign-off; clock report |
| lane-clock skew over both trees | 80 ps | 43.7 ps SS, 46.0 ps FF | clock report |
| insertion delay | 350 ps | up to 296.1 ps at SS | clock report |
| PIPE RX registers against R7's hold bound | 290 ps at Gen6 | **293.3 ps at SS: missed** (lane 6's `elec_idle` register). Sign-off's hold on that input from the pin passes, with three HB4 delay cells on it; the clock report's bound takes a short input path. full-18 gave 288.1 ps | clock report |
| forwarded clocks | pin and flit-layer tree windows derived in *Twinberry-L0P clocking*, 'Forwarded clocks' | every window met on the final database; `fl_tx_clk` 151.0 to 177.8 ps SS against 121 to 196 | clock report |
| detailed routing | no violation | route stage: 0 violations, 483,524 um, 747,617 vias; the ECO round's 4 nets routed with 0 violations; sign-off reads 483,529 um and 747,629 vias | flow; sign-off |
| static IR drop | 3% per rail | 1.95% on VSS and 1.50% on VDD at 61.47 mW on the workload, worst at hold cells near (204.5, 77.8) um on VSS and (204.5, 78.0) um on VDD (the macros' share is their stated power, so both are estimates) | sign-off |
| four-state reset simulation | no unknown output after reset | passes on the RTL and on the synthesized netlist | own check |
| scan shift through 16 chains | every chain flushes | passes, 11,529 flops | own check |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | passes on the final netlist | own check |
| link-reset runt test | no runt | passes | own check |
| hand-off views | each view read back and compared | not built for full-19; built from full-17's final database, all 32 view checks pass (`make views-check` at 91ab95b) | `make views`, `make views-check` |
| sign-off | SIGNOFF PASS in all modes | **SIGNOFF PASS**, 28 checks, no open item | sign-off |

## What is closed

- The fifth round of RTL repairs, laid out and signed off (full-19, SIGNOFF PASS): a lane
  that found ALIGN in the DESKEW_DEPTH - 1 cycles before a window opens is barred from it,
  and a window with a barred lane does not count. `align_restart` fails on the RTL of
  d4a689e (6 of its 87 rounds when run one at a time, 30 of 174 at DESKEW_DEPTH 6) and
  `align_restart +double=1` on the RTL with the bar alone (7772bd8); both pass at 5c7d362.
  A unit probe of `l0p_rx_align` outside the repository counted 1,542 windows with lanes of
  two sets in 4,000 random trials on the RTL of d4a689e and none at 5c7d362
  (`runs/rtl_repairs.rst`, 'Fifth round of repairs').
- The length of the lane reset at the ports: the bench's monitor times every rise of
  `link_rst_n` to the edge at which the lanes leave electrical idle, which *Twinberry-L0P
  specification*, 'Resets', now states (the 149th lane clock edge, or the 150th). With the
  stretch count's test inverted in `l0p_reset_sync`, which passed every run before, the
  lane resets end after 3 cycles and every run of both benches fails at start-up (134 edges,
  Verilator builds of the bench at dc23145). The RTL gives 149 in all 104 timed resets of
  the 56 coverage runs of `signoff run --only lock,design,bench,coverage,mutants` at
  520b36b, which passed with mutants at 29 of 30 and 19 of 20 (`tb/README.rst`, 'Mutant
  survivors' and 'Limits').
- The fourth round of RTL repairs (`runs/rtl_repairs.rst`, 'Fourth round of repairs'):
  the wait after a MARK ends when the RX switches and counts only MARKs to another width,
  and no window opens while it runs, aligned or not. `widen_restart` (x1 to x2, x2 to x4,
  x4 to x8) fails on the RTL of 6e9cf1c at DESKEW_DEPTH 5 and 6, which `make bench-depth`
  runs at DESKEW_DEPTH 6; `mark_align` (x8 to x4, x4 to x2, x2 to x1) fails on it at
  DESKEW_DEPTH 3 and 6 and stands in the second bench. The specification states the new
  rules in 'Training and alignment'.
- The third round of RTL repairs, laid out and signed off (full-16): each of its two
  faults has a bench run in the second bench that fails on the RTL of 3770886, and each run
  fails with the other fault's mend alone. The specification states the new rules in
  'Training and alignment' and 'Width change', and its 'RTL freeze' section leaves the
  story of each later change to `runs/rtl_repairs.rst`.
- The comparison of the final netlist with the RTL after a register array's bits are named
  otherwise by synthesis: the final stage names the 16 registers of the lanes' MARK vote as
  the RTL does (96c6d3b).
- The second round of RTL repairs, laid out and signed off (full-15b): each of its six
  faults has a bench run in the second bench that fails on the RTL of 7c30fc7.
- The ECO round routes every signal net left without wires, also one whose buffer a later
  repair session took out again (45a3d49; full-15's round was dropped for such a net).
- The ECO stage's retries: each route attempt runs in an OpenROAD session of its own, from
  the round's repaired database, since the detailed router keeps its copy of the design
  between calls in a session and a retry there started from the stopped attempt's wires and
  violations (full-14's 19, the same through two retries). On full-14's routed database
  the stage's second attempt then routed the round's 11 hold cells with no violation, and
  hold passed in every mode, +5.1 ps at FF and +24.6 ps at SS (full-14b,
  `runs/rtl_repairs.rst`); the final stage and sign-off were not run on it.
- Hand-off timing models that agree with flat timing: each model's output tables are timed
  at every load of the table with the block's parasitics, which `write_timing_model`
  leaves out beyond the block's own load, and each model has an early twin with the
  earliest outputs for hold at the top (`read_liberty -min`). On full-10 all nine pass
  their check within 0.4 ps in setup, hold and the latest and earliest output
  (`runs/views_full10.rst`).
- The ECO stage routes only the nets that its repair changes: the unchanged nets' guides
  are cleared so that the router keeps their wires, the router's report is sorted so that
  a violation on a routed net fails the round, and the stage times the result in each of
  sign-off's modes at both corners, one session each (b1fc9e7). In full-10 it routed 7
  hold buffers' 14 nets with no violation on them; the stage took 54 minutes, the round 41
  (`runs/eco_incremental.rst`).
- Specification, interface, clocking, floorplan, integration and review documents, with
  each review finding naming the test or run that covers it; the outline derived from the
  measured area.
- The RX alignment fault that the second draw of release 1.0 found: a flit word that looked
  like ALIGN at a lane front while the framing still noted training opened a window and
  overflowed the deskew FIFOs. Each lane now follows the Gen6 flits in its raw stream
  (6c697ca). Bench run `first_flit` puts such a word into the first flit after training on
  every lane at every width, in the first word behind a DF and in every later word without
  one; it fails on the RTL before the change with seeds 1, 2, 3 and 8 and passes after it.
- The five survivors of release 1.0's `--seed 2` mutant draw are caught by new checks
  (the IDLE header sweep of `first_flit`, an up test of the width policy in `g6_x1`, a bank
  check of the instruction memories), `tb/README.rst`.
- The control survivors of the `--seed 2` mutant draw on the current RTL: egress fills at x1
  in `g6_x1` and Gen5 sync header errors in `gen5` catch two of them, the third is argued,
  and `df` runs `first_flit` with `scan_clk` toggling in the release bench. The draw then
  catches 30 of 30 and 19 of 20 by the bench of `design.json` alone (`tb/README.rst`).
- The four-state reset simulation of the synthesized netlist: the `LINK_CMD` toggles take
  their write as an XOR term, which synthesis builds with the reset after the multiplexer
  (9c056b0). The simulation passes on the netlists of full-5, full-8 and full-9.
- The forwarded TX clock's buffer is LVT, so the TX flit-layer tree target lies inside its
  window at FF (34.6 to 54.9 ps around the 46 ps target in full-9).
- Hold in scan_shift: the flow counts the shift budgets from the register nearest
  scan_clk's mean arrival, as sign-off does (f128b02), and sign-off passes it since full-8.
- The RX lane weakness under bit errors (a lane took an IDLE word two header bits off as a
  flit start), fixed in f128b02 and 8ccfc5e; bench run `first_flit` damages such an IDLE on
  one lane in every Gen6 training, and it is now part of the release bench's `df` run.
- The clock report's PIPE RX bound, met in full-8 and full-9 (283.6 ps at SS against 290).
- The view check reads each output table at the constraints' load plus the pin's own
  capacitance, as STA does; release 1.0's 21.5 ps was mostly that.
- The testbench: twelve runs in sign-off, `df` among them running `first_flit` with
  `scan_clk` toggling, and 46 more (`shed`, `sweep` and the runs of the rounds of RTL repairs)
  in coverage and mutants, and eleven at DESKEW_DEPTH 6 in `make bench-depth`; the flow
  repairs timing one corner a session after the tree and after global routing; the clock
  report runs at the tree at SS, TT and FF; the hand-off views build from the Makefile.
- Own checks, each seen to fail once on a bad input: floorplan and scan structure, SLVT
  share, scan shift, four-state reset simulation, clock report, gate-level rate-change
  test, link-reset runt test, the view checks, and the ECO stage's reading of the router's
  violations and stops (`tests/eco`, in `make test`).

## What is open

- The clock report's PIPE RX figure in full-19: lane 6's `elec_idle` port register is
  clocked at 293.3 ps at SS in func_g6, 3.3 ps over the 290 ps bound, so `checks` fails on
  the clock report. The bound assumes about 10 ps from the pin to the register. The flow's
  hold repair put three HB4 delay cells on that input, and sign-off's hold check from the
  pin passes in every mode and corner. An OpenSTA session on the final database at SS,
  without the 5% derate, gave +183.1 ps of hold on it, the data reaching the register 200
  ps after the pin. The register hangs on a leaf buffer already in SLVT. Neither a tree
  change nor a bound that counts the input path's delay has been made; full-17 and full-18
  passed at 288.1 ps.
- Left by the fifth round (`runs/rtl_repairs.rst`, 'Fifth round of repairs'):
  `align_restart` runs Gen6 x8 only, with one late lane, and aims at a drop of the
  alignment and, with `+double=1`, at the close of another window, which one round reaches
  at DESKEW_DEPTH 3; the cycles in which no window may open are covered by a unit probe
  outside the repository. The bar holds only while every lane finds
  every ALIGN, so a lane that loses its copy of an ALIGN on the line while the partner
  starts its training again within DESKEW_DEPTH cycles can still join a window with the
  next set. While the RX is aligned, a failed lane that finds ALIGN ahead of the other lanes
  keeps every window from counting until the firmware sheds it. By reading the RTL, the
  first ALIGN that the TX sends after a realign command can carry bit 0 set, since the
  command reaches the TX and the RX through synchronizers of their own and the TX can read
  `rx_aligned` before the RX drops it; no run checks the bit there.
- The timing of electrical idle after a lane reset has been seen only at the 149th edge,
  because the bench raises `link_rst_n` half a cycle before a rising edge; the RX lane
  reset's own length is not seen at the ports, `IRQ_STATUS.link_reset` cannot show a short
  lane reset, and `link_reset` in `resets` holds `link_rst_n` low for 12 to 13 ns, less
  than the specification's 20 ns (`tb/README.rst`, 'Limits').
- The ECO stage's hold repair works one corner a session, so a hold cell can break setup
  at the other corner: in full-16 setup in func_g6 at SS fell to -46.8 ps (TNS -3,079.7 ps)
  after the first round, and the second round repaired it with 72 threshold swaps (in
  full-15b four ends missed by up to 61.2 ps). full-19 needed one round (two hold cells)
  and its setup margin at SS is +11.1 ps.
- Static IR drop on VSS read 2.59% in full-16, worst at hold cells near (204.5, 77.2) um,
  against 1.52% in full-15b, 1.58% in full-17 and 1.95% in full-19 (hold cells near
  (204.5, 77.8) um); the cause of full-16's figure was not looked into.
- `stray_mark +single=1`, which catches the survivor of full-17's mutants draw (one lane's
  MARKs left out of the wait after a MARK), was shown to fail on copies of the RTL with lane
  0, 3 or 7 held out, not for the other lanes. full-18's sign-off catches the drawn mutant.
- Found in the third round and not mended (`runs/rtl_repairs.rst`, 'Third round of
  repairs'): a lane whose own MARK copies are three or more bits off the header takes copy
  0 as a flit's first word and still follows out of step after a width decrease. The wait
  after a MARK before a window while the RX is not aligned has no run that fails without
  it, at DESKEW_DEPTH 3 or 6 (by reading the RTL the vote decides with no cycle to spare
  without it); the same wait while the RX is aligned fails `mark_align` without it. Fault 2
  was run at Gen6 only, and `follower +input=E` fails on the RTL before the round only at
  DESKEW_DEPTH 6.
- Found in the fourth round and not mended or not shown (`runs/rtl_repairs.rst`, 'Fourth
  round of repairs'): `widen_restart` has shown fault 1 only as a link kept down, never as
  the RX aligned on two ALIGN sets with every later flit damaged; the partner model starts
  its training again on the design's markers of a width increase only where a run arms it;
  `mark_align`'s offset rounds fail on the RTL before the round only at x8 to x4; and with
  the simulator's default start values `align_pair +widen=1` fails on both RTLs, because
  the partner model starts a training after its own link-up with its RX aligned (sign-off
  runs it with seed 1, where it passes).
- Synthesis names the bits of the unpacked register array `took_width` by their flat index;
  the final stage renames them, and a new unpacked register array would need the same.
- Found in the second round and not mended, each listed in `runs/rtl_repairs.rst`, 'Second
  round of repairs': while the RX is aligned
  a failed lane that finds ALIGN in the cycle in which a window opens is not taken by it
  (a scratch probe left lane 3 failed on two of four seeds, on the RTL before the round as
  well); `disarm` can clear a shed lane's note of its own MARK copy 1; fault 1's return
  delay has an estimated margin of three cycles that no run covers; and at DESKEW_DEPTH 6 a
  partner that takes 124 or 126 cycles of idle as a reset (the specification's takes 32)
  kept the link down after a retrain. `restart` fails before the round but does not isolate
  the mend of its fault from the electrical-idle rule; a unit-level probe of
  `l0p_rx_align` outside the repository checked that mend.
- The RTL repairs leave some cases without a committed run that fails before them: fault
  1 at Gen5, fault 4 at x4, fault 2 through the seven-step rate change, fault 5 with data
  blocks, fault 6 with copy 0 lost alone. `pipe_tx_start_block` stays high in each
  remaining cycle of a Gen5 flit cut by the return to Gen6, which no stated rule forbids.
  `runs/rtl_repairs.rst` lists them.
- The ECO router's DRT-1231 stop on a net that the round did not change: in full-14 and
  full-14b the whole-block first iteration took up `net8646`, a scan enable 30 um from the
  round's cells, and could not reuse its wiring at one SE pin. The next attempt routes the
  net again from its guides, but the stopped attempt costs about 14 minutes, and why the
  router takes up that net is not found.
- The Liberty models' output tables are timed by the same OpenSTA, netlist and SPEF as the
  flat timing that their check compares them with, so the check tests how the tables are
  written and read, not the delay calculation; the transitions at the output pins are
  shown beside flat timing's (within 1.8 ps) but not judged. The models carry no derates,
  and their setup and hold are single values for an ideal input edge.
- The ECO stage's router passes over the whole block in its first two iterations, about 8
  minutes each on this machine, however few nets the round changed (full-12, full-13b).
- The ECO router's reports on untouched clock wires are gone with the rule taken off during
  the round, but of full-12a's 124 reports 4 diagonal M2 pairs are not decided by the
  measurement (it leaves out the end-of-line rule's parallel-edge condition) and 2 on one
  net's joined shapes were not measured. Sign-off's default draw and a `--seed 3` draw on
  full-12a's layout cover 65 of the 124 places, and of those six only two windows
  (`runs/eco_router_reports.rst`).
- Release 1.4 is not made: `make release` and a further draw have not been run on
  full-17, full-18 or full-19. The ECO stage's second round has run on a routed database twice (full-15b: one
  threshold swap, its two nets routed with 0 violations; full-16: 72 threshold swaps, its
  223 nets routed with 0 violations at the second attempt).
- Mutants: the default draw leaves the OS strobe mutant (and the ALU mutant in some
  draws) and, in control, the partner-reset detector mutant (or the lost reset of `train_partner`, when the check draws
  it), all argued in `tb/README.rst`. The `--seed 2` draw leaves `framed_word` inverted in
  the destriper's `switch_pending`, argued there with a simulation probe rather than a proof.
- With the firmware loaded 360 ns later than the bench does, `workload` asked for x4 early
  on both RTLs (B is 0 before the first flit); the bench's start-up was left as it is.
- The drc check draws 73 of 364 windows a run. Six more draws on full-10 (`--seed` 3 to
  8) passed; with sign-off's they cover 217 windows, and 147 have been drawn by no run of
  full-10 (`runs/drc_draws_full10.rst`).
- Hold cells are 6.7% of full-12a's 66,930 standard cells (4,507, 460.2 um2), against
  about 3,400 planned in *Twinberry-L0P floorplan*; the replay macros' write data holds
  1,558 of them and the shift paths 977 (`runs/hold_recovery.rst`). By the removal estimate
  about 1,674 more could go, most on the shift paths, which the global-route passes repair
  to a 10 ps margin.
- The replay macros' write data still needs hold delay: the 80 ps lane skew keeps the
  macro clock from moving early enough, and a register ahead of the write data would break
  the 7-cycle NAK bound (*Twinberry-L0P clocking*, 'Replay macro clock').

## Using it

You need the tools installed on this machine: the sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog and KLayout. The firmware is assembled with Debian's `binutils-riscv64-unknown-elf`
and the protocol models are checked with Debian's `rumur`; both are needed only to rebuild
those.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants beside the flow through placement, then early sign-off of the placed database and the floorplan check, the ECO violation-sorting test, the router-report measurement test, the output-table test of the timing models and `make bench-depth` |
| `make verify`, `make bench` | the RTL checks of `make test`, or the testbench alone |
| `make bench-depth` | the testbench runs whose faults show at DESKEW_DEPTH 6, on a copy of the RTL with that default (`scripts/bench_depth.sh`) |
| `make synth` ... `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`) into `build/flow/`; a stage is redone when its inputs' content changes, and `make` builds them all |
| `make -k signoff` | the flow, the sign-off command on the final database (`SIGNOFF_FLAGS`, by default `-j 12 --record`), then `make checks` |
| `make release` | the sign-off command with the release bars, into `build/signoff/release` |
| `make views`, `make views-check` | the hand-off views into `build/views/` (`scripts/views/README.rst`) and their checks |
| `make checks` | the project's own checks on the final database |
| `make routed-picture` | the picture of the routed layout, `build/flow/routed.png` (copied to `runs/routed.png`) |
| `make clock-report`, `make gate-rate`, `make mux-runt` | the clock report, the gate-level rate-change test and the link-reset runt test alone |
| `scripts/report/hold_buffers.sh` | classes a final database's hold buffers (`scripts/README.rst`, 'Hold buffer classes'); outside CI, 35 minutes on full-12a with four parts |
| `scripts/report/router_reports.sh` | measures a detailed-router report on its database against the kit's rules (`scripts/README.rst`, 'Router reports against the kit's rules') |
| `make model` | the Murphi models of the replay protocol (outside CI) |
| `make fw` | assembles `fw/l0p_fw.S` into `fw/l0p_fw.hex` |

`build/` may be a link to a folder elsewhere. The test command is `make test`; CI runs it
through `.ci/run`.

## Documents

- `doc/specification.rst`: the design, lane protocol, clocks, resets and memories
- `doc/interface.rst`: ports, registers and firmware commands
- `doc/floorplan.rst`, `doc/clocking.rst`: the floorplan and clocking with their sizes and margins
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for chip integration
- `tb/README.rst`, `tests/gate/README.rst`, `tests/mux/README.rst`, `scripts/README.rst`,
  `scripts/views/README.rst`: the testbench and the project's own tests, scripts and views
- `runs/`: the table of runs and a record of each run that decided something; the closure
  pass in `runs/closure_pass.rst`, and releases 1.0, 1.1 and 1.2 in `runs/release_1_0.rst`,
  `runs/release_1_1.rst` and `runs/release_1_2.rst`
