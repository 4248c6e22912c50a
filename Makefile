# Twinberry-L0P build

SIGNOFF_CONFIG := signoff/twinberry_l0p.toml
PLACED_ODB := build/flow/results/asap7/twinberry_l0p/base/3_place.odb

.PHONY: all test bench early check-floorplan model fw signoff clean

all: place

include flow/flow.mk

# Run what CI runs
test: bench place early check-floorplan

# Check the sources and run the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Hold the placed constraints and taps to the limits
early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	scripts/check_floorplan.sh $(PLACED_ODB)

# Check the protocol models, outside CI
model:
	$(MAKE) -C model model

# Assemble the sequencer firmware
fw:
	$(MAKE) -C fw

# Sign off the whole design
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff
