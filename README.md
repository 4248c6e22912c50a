# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![routed layout of the closure pass](runs/routed.png)

**Status: release 1.0 passes the sign-off command, but the block is not ready for
hand-off.** Release 1.0 is commit 6b04c53 (RTL, constraints and flow of 50c2baf, with one
RTL change after the freeze, *Twinberry-L0P specification*, 'RTL freeze'). Its closure pass
went from RTL to GDS in one make run from an empty build folder (1 h 58 min on 8 threads),
and `signoff run signoff/twinberry_l0p.toml -j 11 --record` on that database gave
**SIGNOFF PASS** (28 checks, `runs/signoff.csv`), and the release run on the same database
(`--release`) gave SIGNOFF PASS too (29 checks, the record check among them). A second draw of the
sampled checks (`--seed 2`) on the same database fails two: gatesim, where bench run `df`
from one random start delivers a corrupted flit, a design fault in RX alignment that is
older than the freeze and also fails on the RTL, and mutants, with 25 of 30 caught against
the 85% bar. Two own checks fail as well (below). The records are `runs/closure_pass.rst`
and `runs/release_1_0.rst`; every figure names its run and the commit whose files made it.
CI's dry run of 0a3f5b0 from a clean clone with an empty HOME passed in 13 min 44 s; later
commits change only documents and run records.

The commits after 6b04c53 add records, documents and the `release` target and change no
input of the flow, so the head of main rebuilds release 1.0: `make -k signoff` (the flow,
the sign-off command with `-j 12 --record`, and the own checks), then `make release` (the
release bars) and `make -j3 views views-check`.

## Targets

Figures are the closure pass's (release 1.0, 6b04c53) unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| flit interval at Gen6 x8 | 4 cycles | 4.0 | bench `workload`, sign-off of closure |
| flit interval at Gen6 x1 | 32 cycles | 32.0 | bench `g6_x1`, sign-off of closure |
| flit input to PIPE output at x8 | 4 cycles | 3 worst (2 without a DF set) | bench, sign-off of closure |
| NAK to first replayed beat | 7 cycles | 7 worst; 7 proved at x8 at both rates by the pipeline model, with the MARK pair of a width switch | bench, sign-off of closure; `make model`, 5005373 |
| coverage | 90% of lines and branches | 99.87% lines, 99.41% branches | sign-off of closure |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; the `--seed 2` draw 25 of 30 (miss), 17 of 20 | sign-off of closure |
| cells | about 50,000 planned | 60,164 after synthesis (sign-off's count) at `DESKEW_DEPTH` 3; 72,631 standard cells routed, 11,803 of them hold buffers (18,126 in full-4) | closure |
| lane clock, setup at SS | 1.0 GHz | setup passes in every mode and corner, worst +32.1 ps (func_g6, SS) | sign-off of closure |
| hold at every corner, every mode | no violation | passes everywhere, worst +1.7 ps (scan_shift, FF); `pipe_phy_status` in shift +108.9 ps at FF (-108.6 in full-4) | sign-off of closure |
| utilization | 50% | 51.9% routed (cells, taps and macros) | closure |
| outline | 2:1, long edges north and south; die area at most 33,647 um2 | core 253.15 x 126.36 um; die 257.47 x 130.68 um, 33,646 um2 | sign-off of closure |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | closure, floorplan check |
| SLVT share | at most 32% of cells | passes | closure |
| clock slew | 60 ps at TT | 35.6 ps, 0 of 11,407 register clock pins over (78.9 ps and 7 over in full-4) | sign-off of closure |
| lane-clock skew over both trees | 80 ps | 40.8 ps SS, 41.9 ps FF | closure, clock report |
| insertion delay | 350 ps | up to 323.3 ps at SS | closure, clock report |
| PIPE RX registers against R7's hold bound | 290 ps at Gen6 | 284.6 ps at SS | closure, clock report |
| forwarded clocks | pin and flit-layer tree windows derived in *Twinberry-L0P clocking*, 'Forwarded clocks' | every pin window met; the TX tree window at FF starts 0.2 ps above its 46 ps target (miss) | closure, clock report |
| detailed routing | no violation | 0 violations, 487,674 um, 770,001 vias | closure |
| static IR drop | 3% per rail | VDD 2.39%, VSS 1.93% at 62.07 mW on the workload (the macros' share is their stated power, so both are estimates) | sign-off of closure |
| scan shift through 16 chains | every chain flushes | passes, 11,345 flops | closure |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | passes on the final netlist: 20 switches (one at x1 inside an x8 to x1 to x8 change with replays pending), 100,451 pulses at each mux output, narrowest 0.500 ns | closure |
| link-reset runt test | no runt | passes | closure |
| sign-off | SIGNOFF PASS in all modes | SIGNOFF PASS; the `--seed 2` draw fails gatesim and mutants | closure |

## What is closed

- Specification, interface, clocking, floorplan, integration and review documents, with
  each review finding naming the test or run that covers it; the outline derived from the
  measured area.
- The testbench: twelve runs in sign-off and two more (`shed`, `sweep`) in coverage and
  mutants; each negotiated width step is bounded by one negotiation time-out, and the
  partner checks that the design's MARK pair follows its WACK. The RX lane fault that
  `shed` found (a shed lane retired on MARK copy 0 fell out of step and misframed a flit)
  is fixed in 8c14ffb.
- Both sign-off misses of full-4 are closed at their cause: shift hold on
  `pipe_phy_status` (the flow counts it from the catch register's clock pin) and clock
  slew at TT (each macro has a clock buffer of its own).
- The flow repairs timing one corner a session after the tree and after global routing;
  the ECO stage routes only the nets that its repair changes (29 minutes against 70) and
  measures its result at each corner; the clock report runs at the tree at SS, TT and FF.
- Hold buffers: 11,803 against 18,126 in full-4, by class in `runs/closure_pass.rst`.
- The hand-off views build from the Makefile (`make views`), and the LEF, GDS and the
  three stand-alone SDCs pass their checks (`make views-check`).
- Own checks, each seen to fail once on a bad input: floorplan and scan structure, SLVT
  share, scan shift, four-state reset simulation, clock report, gate-level rate-change
  test, link-reset runt test, and the view checks.

## What is open

- A design fault in RX alignment (`runs/closure_pass.rst`, sign-off): the first word of
  the first flit after training can vote to ALIGN on one lane and open an alignment window
  before the destriper clears `training_seen`, and the deskew FIFOs then drop a word on
  every lane. Bench run `df` with `+verilator+seed+8` shows it on the RTL and on both
  netlists. A lane-front fix passed every bench run in RTL and has not been through the
  flow; no directed run reaches the fault on every seed.
- The `--seed 2` draw's mutants: 25 of 30 caught (85% needed).
- The four-state reset simulation fails on the synthesized netlist, from the pessimism of
  three command toggles whose reset synthesis folded into their feedback; forced to 0 or
  1 in reset, the run passes.
- The clock report's TX flit-layer tree window at FF misses its target by 0.2 ps.
- The hand-off Liberty models fail their comparison with flat timing: output delays up to
  21.5 ps early at SS, because `write_timing_model` leaves out the wire from the output
  driver to the pin; the models also carry no derates (`runs/release_1_0.rst`).
- The ECO stage repairs in one session with every corner that misses, which gives the
  lane clocks mixed latencies again: it added 647 hold buffers in the closure pass, about
  600 of them on ends that neither corner alone fails.
- The PIPE budgets count from the lane clocks at the mux outputs, 98 ps after the pclk pin
  at SS; counted from the pin, both directions still pass (full-4's database).
- Three survivors of the default mutant draw are argued in `tb/README.rst`; the arguments
  for two rest on reading the RTL. The drc check draws 73 of 364 windows a run, and no
  other draw of them has been run on the closure database.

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
| `make -k signoff` | the flow, the sign-off command on the final database (`SIGNOFF_FLAGS`, by default `-j 12 --record`), then `make checks` |
| `make release` | the sign-off command with the release bars, into `build/signoff/release` |
| `make views`, `make views-check` | the hand-off views into `build/views/` (`scripts/views/README.rst`) and their checks |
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
- `tb/README.rst`, `tests/gate/README.rst`, `tests/mux/README.rst`, `scripts/README.rst`,
  `scripts/views/README.rst`: the testbench and the project's own tests, scripts and views
- `runs/`: the table of runs and a record of each run that decided something; the closure
  pass in `runs/closure_pass.rst` and release 1.0 in `runs/release_1_0.rst`
