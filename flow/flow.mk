# Synthesis, floorplan, placement, clock tree, routing and GDS

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/twinberry_l0p/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

# Cells that no stage may use: the platform's list and DFFHQx4, which has no scan twin.
# The platform's config overwrites DONT_USE_CELLS, so it goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT alone, so SLVT enters only through repair
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# The ECO's settings reach the flow through the environment, because the flow's own
# configuration is an input of synthesis
include flow/eco.mk

# The flow's steps run one at a time, also under a parallel make of the project
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) VERILOG_FILES="$(abspath $(FLOW_RTL))"

# Inputs and settings of each stage. A stage reruns when their content changes, and so do the stages after it.
FLOW_INPUTS_synth := $(FLOW_RTL) flow/config.mk
FLOW_SETTINGS_synth := $(FLOW_RTL) $(FLOW_SYNTH_DONT_USE)
FLOW_INPUTS_floorplan := $(wildcard sdc/*.sdc sdc/*.tcl) flow/floorplan.mk flow/pins.tcl flow/scan.tcl \
	flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/clock_mux_place.tcl flow/pdn.tcl flow/m7_reserve.tcl
FLOW_SETTINGS_floorplan := $(FLOW_DONT_USE)
FLOW_INPUTS_place := flow/place.mk flow/scan_stitch.tcl
FLOW_SETTINGS_place := $(FLOW_DONT_USE)
FLOW_INPUTS_cts := flow/cts.mk flow/cts_detach.tcl flow/cts_repair.tcl flow/repair_corners.tcl flow/repair_corner.tcl \
	flow/shift_controls.tcl
FLOW_SETTINGS_cts := $(FLOW_DONT_USE)
FLOW_INPUTS_route := flow/route.mk flow/route_report.tcl flow/repair_corners.tcl flow/repair_corner.tcl \
	flow/shift_controls.tcl
FLOW_SETTINGS_route := $(FLOW_DONT_USE)
FLOW_INPUTS_eco := flow/eco.mk flow/eco.tcl flow/eco_measure.tcl flow/eco_repair.tcl flow/eco_violations.tcl \
	flow/shift_controls.tcl
FLOW_SETTINGS_eco := $(FLOW_DONT_USE)
FLOW_INPUTS_final := flow/finish.mk flow/final_report_pre.tcl flow/route_upper_layers.tcl flow/register_names.tcl \
	flow/register_names.py
FLOW_SETTINGS_final := $(FLOW_DONT_USE)

.PHONY: synth floorplan place cts route eco final FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.done ;
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.done ;
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.done ;
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.done ;
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.done ;
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.done ;

# Record each stage's inputs, and touch the record only when they differ
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SETTINGS_$*)"; sha256sum $(FLOW_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	@echo "flow: synthesis of $(words $(FLOW_RTL)) files"
	$(ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	touch $@

# The SDC is copied in again, so a change of constraints alone restarts here and not at synthesis
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.sum
	@echo "flow: floorplan"
	cp sdc/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-1_synth do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sum
	@echo "flow: placement"
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place
	touch $@

# The tree is built and hooked up in one session, repaired one mode and corner a session, and its
# clock slew, skew and insertion are printed at every corner before routing
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.sum
	@echo "flow: clock trees"
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-4_1_cts
	REPAIR_STAGE=cts $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/repair_corners.tcl \
		RUN_LOG_NAME_STEM=4_2_repair run
	scripts/clock_report.sh --odb $(FLOW_RESULTS)/4_cts.odb --corner slow --corner typ --corner fast \
		--mode func_g6 --jobs 3 --report-only
	touch $@

# Global route, its repair one mode and corner a session, detailed route and fill cells
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/route.sum
	@echo "flow: routing"
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_1_grt
	REPAIR_STAGE=grt $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/repair_corners.tcl \
		RUN_LOG_NAME_STEM=5_1_repair run
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_pre_eco.sdc
	touch $@

# Last repairs on the routed database, which always start from the routed copy
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/eco.sum
	@echo "flow: routed-database ECO"
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	touch $@

# Metal fill, final report and the merged GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/final.sum
	@echo "flow: final report and GDS"
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish do-gds
	python3 flow/register_names.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys_named.v
	touch $@

# Pictures of the placed and the routed design (runs/routed.png is made by routed-picture)
.PHONY: place-picture routed-picture
place-picture: $(FLOW_WORK)/place.png
routed-picture: $(FLOW_WORK)/routed.png

$(FLOW_WORK)/routed.png: $(FLOW_STAMPS)/final.done flow/picture.tcl flow/picture.py
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_DEF=$(FLOW_WORK)/routed.def \
		openroad -no_init -no_splash -exit flow/picture.tcl
	PICTURE_DEF=$(FLOW_WORK)/routed.def PICTURE_PNG=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		klayout -z -r flow/picture.py

$(FLOW_WORK)/place.png: $(FLOW_STAMPS)/place.done flow/picture.tcl flow/picture.py
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=$(FLOW_WORK)/place.def \
		openroad -no_init -no_splash -exit flow/picture.tcl
	PICTURE_DEF=$(FLOW_WORK)/place.def PICTURE_PNG=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		klayout -z -r flow/picture.py
