# Twinberry-L0P

Twinberry-L0P is the link-width and rate-change engine of one x8 PCIe 6.0 root port. It
takes 512-bit flit beats from the flit layer, keeps every unacknowledged flit in a replay
buffer of four 256x128 SRAMs, stripes beats onto x8, x4, x2 or x1 PIPE lanes at 64 GT/s
(Gen6) or 32 GT/s (Gen5), rebuilds received beats from deskewed lanes, and negotiates width
and rate with the link partner from a small RV32I sequencer on the APB clock. It is one
flat block, `twinberry_l0p`, on ASAP7 at a 1.0 GHz lane clock (SS, 0.63 V, 100 C), in the
modes func_g6, func_g5 and scan_shift.

![routed layout of full-8](runs/routed.png)

**Status: full-8 is signed off.** On full-8's routed database (flow of 637ea06, RTL of
8ccfc5e) `make -k signoff` at f3831af gave **SIGNOFF PASS** (28 checks, lock check run)
and `make checks` passed (`runs/signoff_pass.rst`, `runs/signoff.csv`): setup +21.7 ps at
SS, hold +0.4 ps worst over every mode and corner. `make release`, the `--seed 2` draw and
the views have not been run on this database. CI's dry run of 637ea06 from a clean clone
with an empty HOME passed in 14 min 40 s; later commits change only records and
`signoff/pending`.

The targets table below still gives full-5's figures (release 1.1), except where a row
names full-8.

## Targets

Figures are full-5's (release 1.1) unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| flit interval at Gen6 x8 | 4 cycles | 4 | bench `workload`, sign-off of full-5 |
| flit interval at Gen6 x1 | 32 cycles | 32 | bench `g6_x1`, sign-off of full-5 |
| flit input to PIPE output at x8 | 4 cycles | 2 (sign-off's figure; the bench printed 3 worst with a DF set in the closure pass) | sign-off of full-5 |
| NAK to first replayed beat | 7 cycles | 6 (sign-off's figure); 7 proved at x8 at both rates by the pipeline model, with the MARK pair of a width switch | sign-off of full-5; `make model`, 5005373 |
| coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off of full-5 |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; the `--seed 2` draw passes (28 of 30 and 17 of 20 by the design's own bench alone; the extra bench catches the rest of the 30) | sign-off of full-5 |
| cells | about 50,000 planned | 60,919 after synthesis (sign-off's count) at `DESKEW_DEPTH` 3; 72,060 standard cells routed, 10,597 of them hold buffers (11,803 in the closure pass) | full-5 |
| lane clock, setup at SS | 1.0 GHz | setup passes in every mode and corner, worst +13.1 ps (func_g6, SS) | sign-off of full-5 |
| hold at every corner, every mode | no violation | **miss**: scan_shift -27.0 ps SS, -17.8 TT, -15.2 FF, 7 ends, all scan inputs of RX lane chains; every functional mode passes | sign-off of full-5 |
| utilization | 50% | 51.9% routed (cells, taps and macros) | full-5, floorplan check |
| outline | 2:1, long edges north and south; die area at most 33,647 um2 | core 253.15 x 126.36 um; die 257.47 x 130.68 um, 33,646 um2 | sign-off of full-5 |
| M7 reservation | one track in three | 1,341 of 4,023 M7 tracks blocked, none open, no supply on them | full-5, floorplan check |
| SLVT share | at most 32% of cells | 1.45% | full-5 |
| clock slew | 60 ps at TT | passes (clocks check, 39 of 39) | sign-off of full-5 |
| lane-clock skew over both trees | 80 ps | 36.6 ps SS, 45.3 ps FF | full-5, clock report |
| insertion delay | 350 ps | up to 296.5 ps at SS | full-5, clock report |
| PIPE RX registers against R7's hold bound | 290 ps at Gen6 | **miss**: 291.7 ps at SS (284.6 in the closure pass) | full-5, clock report |
| forwarded clocks | pin and flit-layer tree windows derived in *Twinberry-L0P clocking*, 'Forwarded clocks' | every window met; TX tree window at FF 37.7 to 57.5 ps around its 46 ps target (46.2 to 66.1 in the closure pass) | full-5, clock report |
| detailed routing | no violation | 0 violations, 492,452 um, 772,953 vias | full-5 |
| static IR drop | 3% per rail | passes at 61.96 mW on the workload (the macros' share is their stated power, so both are estimates) | sign-off of full-5 |
| four-state reset simulation | no unknown output after reset | passes on the RTL and on the synthesized netlist (18,099 failures on the netlist of release 1.0) | full-5 |
| scan shift through 16 chains | every chain flushes | passes, 11,393 flops | full-5 |
| gate-level rate-change test | no runt under 500 ps, no flit lost or duplicated | passes on the final netlist: 20 switches (one inside an x8 to x1 to x8 change with replays pending), 100,451 pulses at each mux output, narrowest 0.500 ns, 17,628 design and 18,986 partner flits in order | full-5 |
| link-reset runt test | no runt | passes | full-5 |
| sign-off | SIGNOFF PASS in all modes | **SIGNOFF FAIL**, 27 checks pass, slack fails (the hold misses above); the `--seed 2` draw passes gatesim (24 of 24), rtl and mutants | full-5 |

## What is closed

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
  (9c056b0). The simulation passes on the netlist of full-5.
- The forwarded TX clock's buffer is LVT, so the TX flit-layer tree target lies inside its
  window at FF (37.7 to 57.5 ps around the 46 ps target in full-5).
- The view check reads each output table at the constraints' load plus the pin's own
  capacitance, as STA does; release 1.0's 21.5 ps was mostly that.
- The testbench: twelve runs in sign-off, `df` among them running `first_flit` with
  `scan_clk` toggling, and two more (`shed`, `sweep`) in coverage and mutants; the flow
  repairs timing one corner a session after the tree and after global routing; the clock
  report runs at the tree at SS, TT and FF; the hand-off views build from the Makefile.
- Own checks, each seen to fail once on a bad input: floorplan and scan structure, SLVT
  share, scan shift, four-state reset simulation, clock report, gate-level rate-change
  test, link-reset runt test, and the view checks.

## What is open

- The RX lane weakness under bit errors (a lane took an IDLE word two header bits off as a
  flit start) is fixed in f128b02 and 8ccfc5e; bench run `first_flit` now damages such an
  IDLE on one lane in every Gen6 training and passes at 637ea06 (seeds 1, 2, 3).
- The Liberty models fail their comparison with flat timing by up to 8.5, 8.9 and 9.1 ps
  (SS, TT, FF) on the latest output delay, mostly on `fl_tx_clk`, `fl_rx_clk` and
  `pipe_rate` (release 1.0's views; full-5's views: 8.4, 8.8 and 9.0 ps). `write_timing_model` takes the net from an
  output's driver to its pin as a capacitance alone, and the forwarded clocks' buffers
  stand beside their muxes at the south edge, about 128 um from their pins, where flat
  timing gives `fl_tx_clk` a transition of 77.7 ps at SS against the model's 24.6.
- Hold in scan_shift passes in full-8's sign-off; the flow counts the shift budgets from
  the register nearest scan_clk's mean arrival, as sign-off does (f128b02).
- The ECO stage cannot route its repairs on full-5's routed block. Repairing one corner a
  round, the router stopped three times with DRT-1231 on untouched nets after the first
  round's two buffers; repairing both corners in one session (686 cells, with the lane
  clocks' mixed latencies that one corner a session avoids) it stopped on the same SE pin
  of an RX egress flop, and a route of every net from the guides then left 411 violations.
  The stage now passes on the routed database when a round fails. One site of placement
  padding around each new cell did not help: a trial of the stage with it on the same
  database stopped on the same pin, and the cause is not known.
- The clock report's PIPE RX bound misses by 1.7 ps at SS (291.7 ps against 290, at
  `u_rx_path.g_lane[6].u_lane.elec_idle`); sign-off's hold on the PIPE RX inputs passes.
- The PIPE budgets count from the lane clocks at the mux outputs, 98 ps after the pclk pin
  at SS; counted from the pin, both directions still pass (full-4's database).
- Mutants: the default draw leaves the OS strobe and ALU mutants and, in control, the lost
  reset of `train_partner` or, when the check proves that one equivalent, the partner-reset
  detector mutant, all argued in `tb/README.rst`. The `--seed 2` draw leaves `framed_word`
  inverted in the destriper's `switch_pending`, argued there as well; the bench of
  `design.json` catches every other mutant of that draw.
- With the firmware loaded 360 ns later than the bench does, `workload` asked for x4 early
  on both RTLs (B is 0 before the first flit); the bench's start-up was left as it is.
- The drc check draws 73 of 364 windows a run, and no other draw of them has been run on
  the full-5 database.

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
