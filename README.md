# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![routed layout of the second full pass](runs/routed.png)

**Status: not signed off.** The RTL is frozen at 5005373 (*Twinberry-L0P specification*,
'RTL freeze'). The second full pass (`full-3`, frozen RTL, flow and constraints of e7654c6)
went from floorplan to GDS with 0 routing violations and was signed off in one run of the
sign-off command (78 minutes, `runs/signoff.csv`): 19 checks pass, among them setup in
every mode and corner, functional hold, slew, IR drop, power, equiv, sdc, constrained and
exceptions. Its routing, DRC and LVS misses came from the ECO stage dropping the router's
patch wires; with that fixed (b91a453) the same routed database (`full-3b`) passes
routing, DRC, LVS, placement, macros and grid. What still fails is listed under 'What is
open' and in `signoff/pending`. Figures name the run (records in `runs/`) and the commit
whose files made them. The RTL and CI figures are those of CI's run of 8b99f7d (38
minutes from a clean clone); the last clean-clone CI run is of 13df074, and later commits
change only documents, run records and pending rows.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| flit interval at Gen6 x8 | 4 cycles | 4.0 | bench `workload`, CI of 8b99f7d |
| flit interval at Gen6 x1 | 32 cycles | 32.0 | bench `g6_x1`, CI of 8b99f7d |
| flit input to PIPE output at x8 | 4 cycles | 3 worst (2 without a DF set) | bench, CI of 8b99f7d |
| NAK to first replayed beat | 7 cycles | 7 worst (`gen5`); 7 proved at x8 at both rates by the pipeline model, with the MARK pair of a width switch | bench, `make model`, 5005373 |
| coverage | 90% of lines and branches | 99.87% lines, 99.41% branches | CI of 8b99f7d |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI of 8b99f7d |
| cells | about 50,000 planned | 60,714 after synthesis (sign-off's count) at `DESKEW_DEPTH` 3, the depth nearest the planned size (corrected to about 60,000); 74,448 standard cells routed, 13,203 of them hold buffers | full-3, e7654c6 |
| lane clock, setup at SS | 1.0 GHz | sign-off with extracted parasitics: setup passes in every mode and corner; the flow's own measurement of the routed database gives WNS +27.1 ps | full-3, e7654c6 |
| utilization | 50% | 48.5% placed; 52.4% routed (10,076 um2 cells with 13,203 hold and 737 clock buffers) | full-3, e7654c6 |
| outline | 2:1, long edges north and south | core 253.15 x 126.36 um, aspect 2.003; die 257.47 x 130.68 um | full-3, e7654c6 |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | full-3 routed |
| SLVT share | at most 32% of cells | 1.47% | full-3 routed |
| lane-clock skew over both trees | 80 ps | 44.0 ps SS, 44.0 ps FF | full-3 routed, extracted |
| insertion delay | 350 ps | TX 304.8 ps, RX 296.0 ps, apb_clk 209.3 ps at SS | full-3 routed, extracted |
| PIPE RX registers against R7's hold bound | 290 ps at Gen6 | 293.6 ps at SS (3.6 ps over), so hold repair delays the `pipe_rx_` inputs; functional hold passes in sign-off | full-3 routed |
| forwarded clocks | pin arrival 120 to 180 ps (SS), 70 to 110 ps (FF); flit layer's tree 70 to 130 ps (SS), 40 to 80 ps (FF) | `fl_tx_clk` 183.2 ps SS, 113.2 ps FF (3.2 ps over); `fl_rx_clk` 173.3, 103.9; flit-layer tree 107.8 / 120.4 ps SS, 71.7 / 84.8 ps FF (RX 4.8 ps over) | full-3 routed |
| detailed routing | no violation | 0 violations, 484,012 um, 775,284 vias | full-3 |
| hold at SS and FF, every mode | no violation | sign-off: met in func_g6 and func_g5 at every corner; scan_shift -82.9 ps at SS (553 ends, data ports' shift budgets into lane registers), output hold -6.0 ps at FF (5 APB outputs) | full-3 |
| static IR drop | 3% per rail | VDD 2.26% (15.8 mV), VSS 1.78% (12.5 mV) at 61.9 mW on the workload (the macros' share is their stated power, so both are estimates); the power grid's M5 to M8 stacks now have 7 cuts a level | full-3 |
| scan shift through 16 chains | every chain flushes | passes: 11,347 flops, 256 pattern bits each, none wrong; chains 558 to 806 flops, balanced as the domains allow | full-3 routed |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | passes on the final netlist: 20 switches (one at x1 inside an x8 to x1 to x8 change with replays pending), 100,451 pulses at each mux output, narrowest 0.500 ns, no flit lost or duplicated | full-3 final netlist |
| link-reset runt test | no runt | none in 400 trials at both rates | tests/mux on the frozen RTL, beside full-3 |
| sign-off | SIGNOFF PASS in all modes | not signed off; full-3's results by check are below and in its record | full-3 |

## What is closed

- Specification, interface, clocking, floorplan and review documents, with the second
  review's six cases entered and each covered by a test or run; RTL freeze declared at
  5005373 with the outline (core 253.152 x 126.36 um, die 257.472 x 130.68 um).
- All twelve testbench runs pass in sign-off on the RTL; coverage (lines and branches) and
  mutants meet their bars and run in CI.
- The NAK-to-replay bound of 7 holds when a NAK meets a width switch's markers; the replay
  pipeline model proves it and fails on the earlier rule.
- The flow runs from RTL to GDS with scripted floorplan, macro placement, power grid, M7
  reservation, scan swap and stitch, clock trees with the mux control registers and the
  forwarded clocks kept off the lane trees, routing, a routed-database ECO stage and GDS.
- Clock-domain crossings: `[[crossing]]` entries for the link controller's synchronizers,
  the mux enable read-backs and held words; the crossings check passes (7 of 7) on
  full-3's final netlist.
- The first pass's misses, fixed in the flow and constraints of 5136390 to 8b99f7d and
  b91a453 and passing in full-3 or full-3b: the power grid's V6 spacing and M6 width (the
  M5 to M8 stacks keep 7 cuts at 0.08 um; IR drop 2.26%), slew (20% repair margins),
  functional hold of the `scan_in` ports (the flow carries their functional budgets),
  `scan_in` port buffers, forwarded-clock output hold in shift (generated clocks of
  `scan_clk`), routing, DRC and LVS of the final database.
- Setup in every mode and corner, functional hold, slew, capacitance, IR drop, power,
  equiv, structure, size, sdc, constrained and exceptions pass in sign-off (full-3);
  routing, DRC, LVS, placement, macros and grid pass on full-3b.
- Own checks, each seen to fail once on a bad input: floorplan and scan structure
  (including the scan balance rule, `tests/floorplan/unbalance_chains.tcl`), SLVT share,
  scan shift through every chain, four-state reset simulation, clock report, gate-level
  rate-change test, link-reset runt test. `make checks` judges utilization on the placed
  database, as the specification states it, and prints it for the final one.

## What is open

- Sign-off misses of full-3 (`signoff/pending` lists each with its figure):
  - hold in scan_shift: -82.9 ps at SS on 553 ends, the data ports' shift budgets into the
    lane registers, and output hold -6.0 ps at FF on 5 APB outputs. The flow's constraints
    leave the data ports' shift budgets out: with them its hold repair at the tree found
    11,078 ends and stopped converging, because after the tree its `scan_clk` clocks only
    the sequencer's registers (`runs/full_pass_second.rst`). A flow-side budget against
    the mean arrival that sign-off's shift mode takes is the fix not yet made;
  - clocks: 26 clock pins over the 60 ps slew limit at TT (worst 139.9 ps), the clock
    muxes' handshake flops, which hang on the pclk nets ahead of the mux gates where the
    tree builder puts no buffer; port skew passes with the `pipe_phy_status` catch
    register listed under `[[timing.offset]]`;
  - `scan_out[0]` and `scan_out[1]` have no port buffer: the scan stitch buffers the
    inputs but moves each output onto its last flop without one (repair buffered the
    other 14);
  - gatesim: the errors run on the synthesized netlist from one random start delivers a
    corrupted partner flit at `fl_rx` (the RTL passes it); likely the same weakness that
    a long Gen5 probe showed before (below);
  - rtl: 1,231 registers' next states (most in the sequencer's APB registers) and 50 macro
    inputs differ from the RTL over random cycles, although the layout matches the frozen
    RTL and equiv passes; cause not found (the first pass's guess, an older layout, was
    wrong);
  - crossings: 2 synchronized bits (the pclk_g6 mux enables read back in LINK_STATUS) had
    no entry; with the entries committed the check passes on the same database (7 of 7).
- Checks not run again on `full-3b`: all but the layout ones. Its netlist and placement
  equal full-3's and its wires differ only by the patch shapes.
- Own checks on full-3 that miss their targets by a few ps: PIPE RX registers 293.6 ps
  against R7's 290 ps (hold repair covers it), `fl_tx_clk` pin arrival 183.2 ps (SS) and
  113.2 ps (FF) against 180 and 110, and the RX flit-layer tree at FF needing 84.8 ps
  against its 40 to 80 ps window. The forwarded-clock targets of the clocking document
  still rest on an assumed mean arrival and should be restated from these routed figures.
- The ECO stage's repair path (repair, then routing the whole block again) has not run to
  its end; its pass-through path ran on full-3 (where it lost the patch wires) and on
  full-3b (fixed).
- Weaknesses found by probes and not settled: at `DESKEW_DEPTH` 3 one x1 to x2 step of
  the `g6_x1` run took 23.9 us against 3.3 us at depth 4 (a negotiation message seems to
  wait for its time-out), and in one long Gen5 sweep outside the bench a partner flit
  reached `fl_rx` damaged on an x8 to x4 step, with either TX scheduler.
- Four mutants survive (listed in `tb/README.rst`).
- CI takes 30 to 38 minutes from a clean clone, over the 20 aimed at: placement about 15
  and the early sign-off of the placed database about 16 to 19, with the RTL checks beside
  them.

## Using it

You need the tools installed on this machine: the sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog and KLayout. The firmware is assembled with Debian's `binutils-riscv64-unknown-elf`
and the protocol models are checked with Debian's `rumur`; both are needed only to rebuild
those.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants beside the flow through placement, then early sign-off of the placed database and the floorplan check |
| `make verify`, `make bench` | the RTL checks of `make test`, or the testbench alone |
| `make synth` ... `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`) into `build/flow/`; a stage is redone when its inputs' content changes, and `make` builds them all |
| `make -k signoff` | the whole sign-off run on the final database, then `make checks` |
| `make checks` | the project's own checks on the final database |
| `make clock-report`, `make gate-rate`, `make mux-runt` | the clock report, the gate-level rate-change test and the link-reset runt test alone |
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
- `tb/README.rst`, `tests/gate/README.rst`, `tests/mux/README.rst`, `scripts/README.rst`:
  the testbench and the project's own tests and scripts
- `runs/`: the table of runs and a record of each run that decided something
