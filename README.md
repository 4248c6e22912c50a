# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![routed layout of the first full pass](runs/routed.png)

**Status: not signed off.** The RTL is frozen at 5005373 (*Twinberry-L0P specification*,
'RTL freeze'); the testbench, constraints and the flow to GDS are complete. The first full
pass (`full-1`, an earlier RTL) went through routing and GDS and was signed off check by
check; its misses are fixed in the flow and constraints of the second pass (`full-3`, the
frozen RTL), whose detailed routing was running when this was written. Figures name the
run (records in `runs/`) and the commit whose files made them. The RTL and CI figures are
those of CI's run of 8b99f7d (38 minutes from a clean clone); later commits change only
documents, run records and a bad-input test script.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| flit interval at Gen6 x8 | 4 cycles | 4.0 | bench `workload`, CI of 8b99f7d |
| flit interval at Gen6 x1 | 32 cycles | 32.0 | bench `g6_x1`, CI of 8b99f7d |
| flit input to PIPE output at x8 | 4 cycles | 3 worst (2 without a DF set) | bench, CI of 8b99f7d |
| NAK to first replayed beat | 7 cycles | 7 worst (`gen5`); 7 proved at x8 at both rates by the pipeline model, with the MARK pair of a width switch | bench, `make model`, 5005373 |
| coverage | 90% of lines and branches | 99.87% lines, 99.41% branches | CI of 8b99f7d |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI of 8b99f7d |
| cells | about 50,000 planned | 60,721 after synthesis at `DESKEW_DEPTH` 3, the depth nearest the planned size (corrected to about 60,000) | full-2, cc008c6 |
| lane clock, setup at SS | 1.0 GHz | sign-off with extracted parasitics: WNS +37.8 ps in func_g6 and func_g5, +359 ps in scan_shift; placed WNS of the final RTL -10.5 ps (own timing, ideal clocks), +4.5 ps at its global route | full-1; ci-78837c4; full-2, cc008c6 |
| utilization | 50% | 48.5% placed; 54.3% routed (10,692 um2 cells with 8,546 hold and 770 clock buffers) | ci-78837c4; full-1 |
| outline | 2:1, long edges north and south | core 253.15 x 126.36 um, aspect 2.003; die 257.47 x 130.68 um | ci-78837c4 |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | full-1 routed |
| SLVT share | at most 32% of cells | 1.40% | full-1 routed |
| lane-clock skew over both trees | 80 ps | 56.5 ps SS, 56.0 ps FF | full-2 at the tree, cc008c6 |
| insertion delay | 350 ps | TX 341.0 ps, RX 315.1 ps, apb_clk 222.7 ps at SS with placement parasitics; 361.2 ps TX at global route of full-1 (over) | full-2, cc008c6; full-1 |
| PIPE RX registers against R7's hold bound | 290 ps at Gen6 | 315.1 ps at SS, so hold repair delays the `pipe_rx_` inputs | full-2, cc008c6 |
| forwarded clocks | flit layer's tree 70 to 130 ps (SS) to match the port registers | 110.5 to 111.5 ps SS, 72.8 to 73.7 ps FF; pin arrival 204 to 213 ps SS, over the 180 ps stated | full-2, cc008c6 |
| detailed routing | no violation | 0 violations, 493,706 um, 814,302 vias | full-1 |
| hold at SS and FF, every mode | no violation | sign-off: -31.3 ps in func_g6 and func_g5 (10 ends, all `scan_in` ports to their first flop), -265 ps in scan_shift at SS (643 ends, functional inputs such as `pipe_phy_status` into late-clocked flops), and forwarded-clock output hold in scan_shift | full-1 |
| static IR drop | 3% per rail | 1.92% (13.5 mV) at 63.9 mW on the workload (28.5 mW of it the macros' stated power) | full-1 |
| scan shift through 16 chains | every chain flushes | passes: 11,889 flops, 256 pattern bits each, none wrong; chains 557 to 806 flops, balanced as the domains allow | full-1 routed |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | passed on a synthesis of the RTL as it stood at 6a8cb0a, with the TX scheduler change then being made (100,451 pulses, narrowest 0.500 ns); not run on a final netlist | tests/gate |
| link-reset runt test | no runt | none in 400 trials at both rates | tests/mux, 1ae1a5d |
| sign-off | SIGNOFF PASS in all modes | not signed off; the full-1 results by check are below | full-1 |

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
- Clock-domain crossings: `[[crossing]]` entries for the link controller's synchronizers
  and held words; the crossings check passes (7 of 7) on the first pass's final netlist
  with the current configuration (c1bef9b).
- Fixes for the first pass's misses, in the flow and constraints of 5136390 to 8b99f7d:
  the power grid's M5 to M8 stacks now keep 7 V6 cuts at 0.08 um (the V6 spacing and M6
  width misses), each `scan_in` port gets a buffer, every repair keeps 20% of the slew and
  capacitance limits, the flow's constraints time the scan ports' functional budgets and
  the shift paths between registers (a copy of `scan_clk` through each mux after the
  tree), and the forwarded clocks are generated clocks of `scan_clk` in shift. Whether they
  suffice is for the second pass's sign-off to show.
- Own checks, each seen to fail once on a bad input: floorplan and scan structure
  (including the scan balance rule, `tests/floorplan/unbalance_chains.tcl`), SLVT share,
  scan shift through every chain, four-state reset simulation, clock report, gate-level
  rate-change test, link-reset runt test. `make checks` judges utilization on the placed
  database, as the specification states it, and prints it for the final one.

## What is open

- The second full pass (`full-3`, frozen RTL, flow and constraints of e7654c6): floorplan
  and placement done, clock trees met setup (+3.1 ps at SS) with hold repaired to -131.4 ps
  in the flow's view (an artifact of generated clocks with two corners loaded, see
  `runs/full_pass_second.rst`), global route with no overflow (607,719 um), setup +3.5 ps
  and hold met after repair; detailed routing, the ECO stage, GDS and the sign-off run in
  one piece (`make -k signoff`) were still running.
- First pass (`full-1`, earlier RTL, no ECO stage), signed off check by check: setup
  passed everywhere (WNS +37.8 ps at SS); size, structure, equiv, gatesim, placement,
  macros, grid, routing, LVS (metal traced; the kit has no LVS deck), power, IR drop
  (1.92%), parasitics and corners passed. Its misses were hold on the `scan_in` ports
  (-31.3 ps) and in scan_shift (-265 ps, 643 ends), slew (114 pins over 320 ps), 16
  unbuffered `scan_in` ports, 284 unlisted crossings, DRC in the power grid's via stacks,
  and rtl, which compared that older layout with the newer RTL. With the current
  constraints its clocks check fails on the `pipe_phy_status` catch register, clocked with
  the lane registers far from pclk_g6's mean (now listed under `[[timing.offset]]`, not
  yet seen to pass), and on 4 clock pins over the 60 ps slew limit at TT (the mux
  handshake flops on the pclk roots, 93 ps), which no flow change addresses yet.
- The forwarded clocks reach their pins 24 to 33 ps later than the 180 ps (SS) and 110 ps
  (FF) stated in the clocking document, whose targets assumed a mean register arrival of
  about 250 ps; the measured mean is 309 ps at SS (full-2 at the tree), and the flit
  layer's tree insertion is inside its window. The targets must be restated from routed
  figures.
- Insertion delay reached 361.2 ps at global route on full-1, over the 350 ps limit, and
  the PIPE RX registers arrive after the 290 ps of R7, which hold repair covers with delay
  on the `pipe_rx_` inputs.
- The ECO stage's repair has run once, on the first pass's routed database (22 slew and 20
  hold buffers), and its detailed routing of the kept wires was stopped at a million
  violations; the stage now passes a clean database unchanged and routes the whole block
  again after a repair. That path has not run to its end.
- The gate-level rate-change test has not run on a final netlist of the frozen RTL.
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
