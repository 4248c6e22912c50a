# Twinberry-L0P build

SIGNOFF_CONFIG := signoff/twinberry_l0p.toml
PLACED_ODB := build/flow/results/asap7/twinberry_l0p/base/3_place.odb

.PHONY: all test verify layout-checks eco-test views-test router-reports-test bench bench-depth early check-floorplan checks sign-off release clock-report model fw gate-rate mux-runt signoff clean

all: final

include flow/flow.mk
include flow/views.mk

# Run what CI runs: the RTL checks beside the flow to placement and its checks
test:
	$(MAKE) -j2 verify layout-checks eco-test views-test router-reports-test bench-depth

# Sort reports of known content as the ECO stage sorts the router's violations
eco-test:
	tests/eco/run.sh

# Measure router reports on a small routed design, and refuse bad reports
router-reports-test:
	tests/router_reports/run.sh

# Write timed output figures into a small timing model of known result, and refuse bad inputs
views-test:
	python3 tests/views/run.py

layout-checks: early check-floorplan

# Check the sources, and run the testbench, its coverage and its mutants on the RTL
verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/verify

# Check the sources and run the testbench alone
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Run the bench at DESKEW_DEPTH 6 on a copy of the RTL, for the runs whose faults show only at
# the deeper FIFOs or that use its longer windows
BENCH_DEPTH_RUNS := "+test=widen_restart" "+test=widen_restart +width=2" "+test=widen_restart +width=3" \
                    "+test=widen_restart +width=2 +late=1" "+test=follower +input=D" "+test=follower +input=E" \
                    "+test=mark_align" "+test=mark_align +width=2" "+test=mark_align +width=1" \
                    "+test=align_restart" "+test=align_restart +double=1"

bench-depth:
	scripts/bench_depth.sh 6 $(BENCH_DEPTH_RUNS)

# Hold the placed constraints and taps to the limits
early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 8 --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	scripts/check_floorplan.sh $(PLACED_ODB)

# Measure skew, insertion and forwarded-clock arrival on the built tree
clock-report:
	scripts/clock_report.sh

# Check the protocol models, outside CI
model:
	$(MAKE) -C model model

# Assemble the sequencer firmware
fw:
	$(MAKE) -C fw

# Rate-change test on the final netlist (the synthesized one until it exists), outside CI
gate-rate:
	scripts/gate_rate.sh

# Link reset swept across the lane clock phases, outside CI
mux-runt:
	scripts/mux_runt.sh

# Sign off the whole design and run the project's own checks on it (make -k signoff runs
# both when one fails)
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

signoff: sign-off checks

# Flags of the sign-off command. The command refuses --record with --release, so the
# release bars are a run of their own (make release).
SIGNOFF_FLAGS ?= -j 12 --record

sign-off: $(FLOW_STAMPS)/final.done
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Apply the release bars to the signed-off database
release: $(FLOW_STAMPS)/final.done
	signoff run $(SIGNOFF_CONFIG) -j 12 --release --out build/signoff/release

# Run every check even when one fails, and fail at the end
checks: $(FLOW_STAMPS)/final.done
	@failed=""; \
	scripts/check_floorplan.sh $(PLACED_ODB) || failed="$$failed floorplan-placed"; \
	CHECK_LATER=1 scripts/check_floorplan.sh $(FINAL_ODB) || failed="$$failed floorplan-final"; \
	scripts/slvt_share.sh $(FINAL_ODB) || failed="$$failed slvt-share"; \
	scripts/scan_shift.sh $(FINAL_ODB) || failed="$$failed scan-shift"; \
	scripts/reset_sim.sh || failed="$$failed reset-sim"; \
	scripts/clock_report.sh --odb $(FINAL_ODB) || failed="$$failed clock-report"; \
	scripts/gate_rate.sh $(FINAL_ODB) || failed="$$failed gate-rate"; \
	scripts/mux_runt.sh || failed="$$failed mux-runt"; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Build the hand-off views of the routed block in build/views, and check them (make -j4)
views: $(VIEWS_FILES)
	@scripts/views/summary.sh views $(VIEWS_WORK)

views-check: $(VIEWS_CHECKS)
	@scripts/views/summary.sh checks $(VIEWS_CHECK)

clean:
	rm -rf build/flow build/signoff
