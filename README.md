# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![placed layout](runs/placed.png)

**Status: not signed off.** This is the trial netlist: specification, protocol models,
the full RTL and its testbench, constraints for the three modes, and the flow through
placement on a designed floorplan. Clock trees, routing, GDS and sign-off in all modes are
open. Figures name the run (records in `runs/`) and the commit whose files made them.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| lane clock, placed setup at SS, func_g6 | 1.0 GHz, WNS within about 50 ps | WNS -53.5 ps, TNS -167 ps (func_g5 met) | ci-715be5b, 715be5b |
| flit interval at Gen6 x8 | 4 cycles | 4.0 | bench `workload`, 715be5b |
| flit interval at Gen6 x1 | 32 cycles | not measured: the `g6_x1` run fails before it prints the figure (open) | bench, 715be5b |
| flit input to PIPE output at x8 | 4 cycles | 2 (3 with a DF set) | bench, 715be5b |
| NAK to first replayed beat | 7 cycles | 6 in the passing runs; 7 proved at x8 by the pipeline model; 8 (Gen6) or 10 (Gen5) when the NAK meets a width switch's markers (open) | bench `nak`, `make model`, 715be5b |
| cells | about 50,000 planned | 62,393 after synthesis at depth 4 (planned size corrected to about 60,000) | synth-d3-6 |
| utilization | 50% | 49.3% (9,111 um2 cells and taps, 6,671 um2 macros, 31,988 um2 core) | ci-715be5b, 715be5b |
| outline | 2:1, long edges north and south | core 253.15 x 126.36 um, aspect 2.003; die 257.47 x 130.68 um | ci-715be5b, 715be5b |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | ci-715be5b, 715be5b |
| SLVT share | at most 32% of cells | 5 of 61,149 cells (0.01%) | ci-715be5b, 715be5b |
| setup uncertainty, OCV, port budgets, drivers, loads | as the limits state | early sign-off passes sdc, constrained and exceptions in all modes | early, ci-715be5b |
| lane-clock skew over both trees | 80 ps | 58 ps at SS, 47 at FF, on a first tree before hold repair | cts-1 (hooks not on main) |
| insertion delay | 350 ps | 360 ps at SS on the TX tree, over the limit; apb_clk 170 ps | cts-1 (hooks not on main) |
| static IR drop | 3% per rail | not run | |
| hold at SS and FF, every mode | no violation | not run | |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | not built; the RTL mux check saw no pulse under 500 ps in 15,000 switches | |
| sign-off | SIGNOFF PASS in all modes | lock, design and early pass; bench open (six runs) | 715be5b |

## What is open

- Six testbench runs fail: a partner flit is lost at `fl_rx` just after the RX follows a
  width switch (x8 to x4). They stand in `signoff/pending`.
- A NAK that meets the two MARK blocks of a width switch is replayed after 8 lane cycles at
  Gen6 and 10 at Gen5, over the requirement of 7.
- `DESKEW_DEPTH` should move to 3, the value nearest the planned size, once the bench's
  skew run passes at that depth (it fails at start-up there now).
- Mutants are not yet in CI, because the bench does not pass. A trial scored 18 of 30 over
  all modules (85% needed) and 17 of 20 in control logic.
- Coverage, the clock trees, routing, GDS, power, IR drop, DRC, LVS, equivalence, the
  gate-level rate-change test and the whole sign-off run are not done.
- CI takes about 35 minutes, over the 20 aimed at: the early sign-off of the placed
  database takes about 17 minutes and placement about 15.

## Using it

You need the tools installed on this machine: the sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog and KLayout. The firmware is assembled with Debian's `binutils-riscv64-unknown-elf`
and the protocol models are checked with Debian's `rumur`; both are needed only to rebuild
those.

| command | what it does |
|---|---|
| `make test` | what CI runs: sources, design and bench checks, the flow through global placement, early sign-off of the placed database and the floorplan check |
| `make bench` | `signoff run signoff/twinberry_l0p.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/`; a stage is redone when its inputs' content changes |
| `make model` | the Murphi models of the replay protocol (outside CI) |
| `make fw` | assembles `fw/l0p_fw.S` into `fw/l0p_fw.hex` |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a folder elsewhere. The test command is `make test`; CI runs it
through `.ci/run`.

## Documents

- `doc/specification.rst`: the design, lane protocol, clocks, resets and memories
- `doc/interface.rst`: ports, registers and firmware commands
- `doc/floorplan.rst`, `doc/clocking.rst`: the floorplan and clocking with their sizes and margins
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
