# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![routed layout of the third full pass](runs/routed.png)

**Status: not signed off.** The RTL is frozen at 5005373 (*Twinberry-L0P specification*,
'RTL freeze'). The third full pass (`full-4`, frozen RTL with the flow and constraints of
0924a35) went from RTL to GDS in one make run from an empty build folder (3 h 14 min on 8
threads), with 0 routing violations after the ECO stage repaired one hold end and routed
the block again. One run of the sign-off command on it (48 minutes, with the testbench of
20209f9, `runs/signoff.csv`) passed 25 checks, among them bench, coverage, mutants,
gatesim, rtl, equiv, crossings, routing, DRC, LVS, IR drop, power and electrical. Two
checks fail, each on one cause, and `signoff/pending` lists them: one shift-mode hold end
(`pipe_phy_status` into its catch register, -140.6 ps at SS) and 7 apb_clk pins over the
clock slew limit at TT (78.9 ps). Figures name the run (records in `runs/`) and the commit
whose files made them. CI's dry run of 0ecff26 from a clean clone with an empty HOME passed
in 19 min 12 s; later commits change only documents and run records.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| flit interval at Gen6 x8 | 4 cycles | 4.0 | bench `workload`, sign-off of full-4 (20209f9) |
| flit interval at Gen6 x1 | 32 cycles | 32.0 | bench `g6_x1`, sign-off of full-4 (20209f9) |
| flit input to PIPE output at x8 | 4 cycles | 3 worst (2 without a DF set) | bench, CI of 8b99f7d |
| NAK to first replayed beat | 7 cycles | 7 worst (`gen5`); 7 proved at x8 at both rates by the pipeline model, with the MARK pair of a width switch | bench, `make model`, 5005373 |
| coverage | 90% of lines and branches | 99.87% lines, 99.41% branches | sign-off of full-4 (20209f9) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off of full-4 (20209f9) |
| cells | about 50,000 planned | 59,908 after synthesis (sign-off's count) at `DESKEW_DEPTH` 3, the depth nearest the planned size (corrected to about 60,000); 78,632 standard cells routed, 18,821 of them hold buffers | full-4, 0924a35 |
| lane clock, setup at SS | 1.0 GHz | sign-off with extracted parasitics: setup passes in every mode and corner, worst +18.5 ps (func_g6, SS) | full-4, 0924a35 |
| utilization | 50% | 48.3% placed; 53.3% routed (10,368 um2 of cells with taps) | full-4, 0924a35 |
| outline | 2:1, long edges north and south | core 253.15 x 126.36 um, aspect 2.003; die 257.47 x 130.68 um | full-4, 0924a35 |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | full-4 routed |
| SLVT share | at most 32% of cells | 1.35% | full-4 routed |
| lane-clock skew over both trees | 80 ps | 59.9 ps SS, 54.6 ps FF | full-4 routed, extracted |
| insertion delay | 350 ps | TX 309.4 ps, RX 293.3 ps, apb_clk 229.0 ps at SS | full-4 routed, extracted |
| PIPE RX registers against R7's hold bound | 290 ps at Gen6 | 281.7 ps at SS | full-4 routed |
| forwarded clocks | pin arrival 120 to 180 ps (SS), 70 to 110 ps (FF); flit layer's tree 70 to 130 ps (SS), 40 to 80 ps (FF) | `fl_tx_clk` 173.5 ps SS, 109.3 ps FF; `fl_rx_clk` 168.7, 100.9; flit-layer tree 107.5 / 120.2 ps SS, 71.1 / 83.8 ps FF (RX 3.8 ps over) | full-4 routed |
| detailed routing | no violation | 0 violations, 507,150 um, 818,070 vias (after the ECO stage's re-route) | full-4 |
| hold at SS and FF, every mode | no violation | sign-off: met in func_g6 and func_g5 at every corner; in scan_shift met on every end but one, `pipe_phy_status` into its catch register (-140.6 ps SS, -108.6 ps FF) | full-4 |
| clock slew | 60 ps | 7 apb_clk pins over at TT, worst 78.9 ps; every lane-clock pin within | full-4 |
| static IR drop | 3% per rail | VDD 1.71% (12 mV), VSS 2.59% (18.1 mV) at 62.75 mW on the workload (the macros' share is their stated power, so both are estimates) | full-4 |
| scan shift through 16 chains | every chain flushes | passes: 11,345 flops, chains 558 to 806 flops, balanced as the domains allow | full-4 routed |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | passes on the final netlist: 20 switches (one at x1 inside an x8 to x1 to x8 change with replays pending), 100,451 pulses at each mux output, narrowest 0.500 ns, no flit lost or duplicated | full-4 final netlist |
| link-reset runt test | no runt | none in 400 trials at both rates | tests/mux on the frozen RTL, beside full-4 |
| sign-off | SIGNOFF PASS in all modes | not signed off: 25 checks pass, slack and clocks fail, each on the one cause above | full-4 |

## What is closed

- Specification, interface, clocking, floorplan and review documents, with the second
  review's six cases entered and each covered by a test or run; RTL freeze declared at
  5005373 with the outline (core 253.152 x 126.36 um, die 257.472 x 130.68 um).
- All twelve testbench runs pass in sign-off on the RTL; coverage (lines and branches) and
  mutants meet their bars and run in CI. Directed checks in the gaps and rate runs catch the
  RX status crossing's held load pulse and the PHY status catch's warm-up count (20209f9).
- The NAK-to-replay bound of 7 holds when a NAK meets a width switch's markers; the replay
  pipeline model proves it and fails on the earlier rule.
- The flow runs from RTL to GDS in one make run with scripted floorplan, macro placement,
  power grid, M7 reservation, scan swap and stitch, clock trees with the mux control
  registers and the forwarded clocks kept off the lane trees, routing, a routed-database
  ECO stage that judges each corner in a session of its own, and GDS. The ECO stage's
  repair path (repair, then routing the whole block again) ran to its end in full-4 with
  no routing violation.
- The second pass's misses, passing in full-4's sign-off: shift hold on the 553 data-port
  ends and APB output hold in shift (the flow carries the shift budgets from the lane
  clocks' means), the `scan_out` port buffers, clock slew of the mux handshake flops (fixed
  beside their gates), the rtl comparison (synthesis without FSM recoding), and the gatesim
  errors run (a race in the partner model).
- Setup in every mode and corner, functional hold, electrical, IR drop, power, equiv, rtl,
  gatesim, crossings, structure, size, routing, DRC, LVS, placement, macros, grid, sdc,
  constrained, exceptions and goals pass in sign-off (full-4).
- Own checks, each seen to fail once on a bad input: floorplan and scan structure
  (including the scan balance rule, `tests/floorplan/unbalance_chains.tcl`), SLVT share,
  scan shift through every chain, four-state reset simulation, clock report, gate-level
  rate-change test, link-reset runt test. All pass on full-4 except one clock-report figure
  (below). `make checks` judges utilization on the placed database, as the specification
  states it, and prints it for the final one.
- CI runs in about 20 minutes from a clean clone (19 min 12 s for 0ecff26).

## What is open

- Sign-off misses of full-4 (`signoff/pending` lists each with its figure):
  - hold in scan_shift on one end, `pipe_phy_status` into its catch register: -140.6 ps
    at SS, -116.6 ps at TT, -108.6 ps at FF. The flow gives this port only its functional
    budget, on the wrong reading that in shift its catch register sits on `scan_clk`
    (f3c3b36); it is on `pclk_g6`, 199 ps after that clock's mean arrival at SS. The fix, a
    flow budget counted from the catch register's clock pin, is described in
    `runs/full_pass_third.rst` and has not been run;
  - clock slew at TT: 7 pins of the apb_clk leaf net that the flow also chose for both
    instruction memories' clock pins, worst 78.9 ps against 60. The fix, a buffer of its
    own beside each macro's clock pin, has not been made.
- Own target missed by a few ps in full-4: the RX flit-layer tree at FF would need 83.8 ps
  against its 40 to 80 ps window. The forwarded-clock targets of the clocking document
  still rest on an assumed mean arrival and should be restated from the routed figures.
- After the ECO stage's re-route the flow does not measure the new wires again; sign-off's
  extraction is the only measurement of the final wires.
- Weaknesses found by probes and not settled: at `DESKEW_DEPTH` 3 one x1 to x2 step of
  the `g6_x1` run took 23.9 us against 3.3 us at depth 4 (a negotiation message seems to
  wait for its time-out), and in one long Gen5 sweep outside the bench a partner flit
  reached `fl_rx` damaged on an x8 to x4 step, with either TX scheduler. The partner model
  answers a WREQ before its own width switch's markers; whether the design's own TX may
  send its MARK pair before its WACK is not checked.
- Three mutants survive (the OS strobe in the TX warm-up, the ALU's SLT select and the
  partner-reset detector's reset), each argued in `tb/README.rst`; the arguments for the
  first and the last rest on reading the RTL.
- The drc check draws 73 of the die's 364 windows a run; other draws (`--seed`) have not
  been run on full-4.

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
