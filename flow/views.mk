# Hand-off views of the routed block and their checks

.PHONY: views views-check

VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_MODES := func_g6 func_g5 scan_shift
VIEWS_CORNERS := slow typ fast
VIEWS_STEP := scripts/views/step.sh
PYTHON_EXE ?= python3

# Die of the floorplan (Twinberry-L0P specification, RTL freeze), and the SDC's output load in fF
VIEWS_DIE := 257.472 130.68
VIEWS_LOAD := 5

# The routed database of the flow, or of another run given as VIEWS_RESULTS
VIEWS_ODB := $(VIEWS_RESULTS)/6_final.odb
VIEWS_FLOW_GDS := $(VIEWS_RESULTS)/6_final.gds
VIEWS_FLOW_SPEF := $(VIEWS_RESULTS)/6_final.spef
VIEWS_ROUTED := $(if $(filter $(FLOW_RESULTS),$(VIEWS_RESULTS)),$(FLOW_STAMPS)/final.done,$(VIEWS_ODB))

# Kit files
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_MACROS := fakeram_256x128 fakeram7_256x32
VIEWS_MACRO_LEFS := $(foreach macro,$(VIEWS_MACROS),$(VIEWS_PLATFORM)/lef/$(macro).lef)

# Liberty of each corner: LVT and SLVT, and the SRAMs' typical view at every corner.
# OpenSTA passes no rising edge through an ICG whose enable is held at 1 (the lane gates in
# scan shift) while the kit's clock arcs carry a when condition, so the sequential files are
# read from copies without it, as sign-off reads them.
VIEWS_TAG_slow := SS
VIEWS_TAG_typ := TT
VIEWS_TAG_fast := FF
views_libs = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
	$(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(VIEWS_TAG_$(1))_nldm_*.lib.gz))) \
	$(foreach vt,LVT SLVT,$(abspath $(VIEWS_WORK))/liberty/asap7sc7p5t_SEQ_$(vt)_$(VIEWS_TAG_$(1))_nldm_220123.lib) \
	$(foreach macro,$(VIEWS_MACROS),$(VIEWS_PLATFORM)/lib/NLDM/$(macro).lib)
views_seq = $(foreach vt,LVT SLVT,$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(VIEWS_TAG_$(1))_nldm_220123.lib)

VIEWS_VERILOG := $(VIEWS_DIR)/twinberry_l0p.v
VIEWS_LEF := $(VIEWS_DIR)/twinberry_l0p.lef
VIEWS_GDS := $(VIEWS_DIR)/twinberry_l0p.gds
VIEWS_SPEF := $(VIEWS_DIR)/twinberry_l0p.spef
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(mode).sdc)
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(VIEWS_DIR)/lib/twinberry_l0p_$(mode)_$(corner).lib $(VIEWS_DIR)/lib/twinberry_l0p_$(mode)_$(corner)_early.lib))
VIEWS_FILES := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_VERILOG) $(VIEWS_SPEF) $(VIEWS_SDCS) $(VIEWS_MODELS)

$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@echo "views: $(@F) without the clock gates' when condition"
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Netlist, raw abstract and the reserved M7 tracks, from one session
$(VIEWS_WORK)/layout.done: $(VIEWS_ROUTED) scripts/views/write_layout.tcl $(call views_seq,slow)
	@mkdir -p $(VIEWS_DIR)
	@VIEWS_LIBS="$(call views_libs,slow)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) VIEWS_VERILOG=$(VIEWS_VERILOG) \
		$(VIEWS_STEP) netlist-abstract $(VIEWS_WORK)/layout.log openroad -no_init -no_splash -exit scripts/views/write_layout.tcl
	@touch $@

$(VIEWS_VERILOG): $(VIEWS_WORK)/layout.done ;

$(VIEWS_LEF): $(VIEWS_WORK)/layout.done scripts/views/abstract.py
	@$(VIEWS_STEP) lef $(VIEWS_WORK)/lef.log $(PYTHON_EXE) scripts/views/abstract.py \
		$(VIEWS_WORK)/twinberry_l0p.abstract.lef $(VIEWS_TECH_LEF) $(VIEWS_WORK)/reserved_m7.txt $@

$(VIEWS_GDS): $(VIEWS_ROUTED) scripts/views/gds.py
	@$(VIEWS_STEP) gds $(VIEWS_WORK)/gds.log $(PYTHON_EXE) scripts/views/gds.py $(VIEWS_FLOW_GDS) $@ $(VIEWS_MACRO_LEFS)

# The kit's extraction rules hold one corner, which the flow extracted from the final database
$(VIEWS_SPEF): $(VIEWS_ROUTED)
	@$(VIEWS_STEP) spef $(VIEWS_WORK)/spef.log cp $(VIEWS_FLOW_SPEF) $@
	@echo "views: $(@F), one extraction corner, $$(grep -m1 '^\*PROGRAM' $@)"

# Hand-off constraints, and those of the models, one session each
$(VIEWS_DIR)/sdc/%.sdc: $(VIEWS_ROUTED) $(VIEWS_SPEF) sdc/%.sdc sdc/twinberry_l0p.tcl sdc/scan_chains.tcl \
		scripts/views/write_sdc.tcl $(call views_seq,slow)
	@mkdir -p $(@D)
	@VIEWS_LIBS="$(call views_libs,slow)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=$* VIEWS_KIND=handoff \
		VIEWS_OUTPUT=$@ $(VIEWS_STEP) sdc-$* $(VIEWS_WORK)/sdc-$*.log openroad -no_init -no_splash -exit scripts/views/write_sdc.tcl

$(VIEWS_WORK)/sdc/%.model.sdc: $(VIEWS_ROUTED) $(VIEWS_SPEF) sdc/%.sdc sdc/twinberry_l0p.tcl sdc/scan_chains.tcl \
		scripts/views/write_sdc.tcl $(call views_seq,slow)
	@mkdir -p $(@D)
	@VIEWS_LIBS="$(call views_libs,slow)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=$* VIEWS_KIND=model \
		VIEWS_OUTPUT=$@ $(VIEWS_STEP) model-sdc-$* $(VIEWS_WORK)/model-sdc-$*.log openroad -no_init -no_splash -exit scripts/views/write_sdc.tcl

# Timing models, one session for each mode and corner
define views_model
$(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).raw.lib: $(VIEWS_WORK)/sdc/$(1).model.sdc scripts/views/write_model.tcl $(call views_seq,$(2))
	@mkdir -p $$(@D)
	@VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
		VIEWS_SDC=$$< VIEWS_OUTPUT=$$@ VIEWS_FIGURES=$(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).outputs.tsv \
		VIEWS_EARLY_FIGURES=$(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).early.tsv \
		$(VIEWS_STEP) lib-$(1)-$(2) $(VIEWS_WORK)/lib-$(1)-$(2).log openroad -no_init -no_splash -exit scripts/views/write_model.tcl

# The outputs timed at each load of their tables, written into the writer's tables
$(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2).lib: $(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).raw.lib scripts/views/output_tables.py
	@mkdir -p $$(@D)
	@$(VIEWS_STEP) output-tables-$(1)-$(2) $(VIEWS_WORK)/output-tables-$(1)-$(2).log $(PYTHON_EXE) scripts/views/output_tables.py \
		$$< $(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).outputs.tsv $$@

# Its early twin, with the earliest arrivals, for the hold checks of a top level
$(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2)_early.lib: $(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).raw.lib scripts/views/output_tables.py
	@mkdir -p $$(@D)
	@$(VIEWS_STEP) early-tables-$(1)-$(2) $(VIEWS_WORK)/early-tables-$(1)-$(2).log $(PYTHON_EXE) scripts/views/output_tables.py \
		$$< $(VIEWS_WORK)/lib/twinberry_l0p_$(1)_$(2).early.tsv $$@ twinberry_l0p_$(1)_$(2)_early
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# Checks, each recorded so that the summary reports them all
VIEWS_CHECKS := $(VIEWS_CHECK)/layout-lef.status $(VIEWS_CHECK)/layout-gds.status \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK)/sdc-$(mode).status) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/model-$(mode)-$(corner).status)) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/use-$(mode)-$(corner).status))

$(VIEWS_CHECK)/layout-lef.status: $(VIEWS_LEF) $(VIEWS_VERILOG) scripts/views/check_lef.tcl
	@VIEWS_LEF=$(VIEWS_LEF) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_DIE="$(VIEWS_DIE)" \
		$(VIEWS_STEP) -k layout-lef $(VIEWS_CHECK)/layout-lef openroad -no_init -no_splash -exit scripts/views/check_lef.tcl

$(VIEWS_CHECK)/layout-gds.status: $(VIEWS_GDS) $(VIEWS_VERILOG) scripts/views/check_gds.py
	@$(VIEWS_STEP) -k layout-gds $(VIEWS_CHECK)/layout-gds $(PYTHON_EXE) scripts/views/check_gds.py \
		$(VIEWS_GDS) $(VIEWS_VERILOG) $(VIEWS_DIE) $(VIEWS_MACRO_LEFS)

$(VIEWS_CHECK)/sdc-%.status: $(VIEWS_DIR)/sdc/%.sdc $(VIEWS_VERILOG) $(VIEWS_SPEF) scripts/views/check_sdc.sh scripts/views/check_sdc.tcl \
		$(call views_seq,slow)
	@VIEWS_LIBS="$(call views_libs,slow)" VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_SPEF=$(VIEWS_SPEF) \
		$(VIEWS_STEP) -k sdc-$* $(VIEWS_CHECK)/sdc-$* scripts/views/check_sdc.sh $< $(VIEWS_CHECK)/sdc-$*.sta.log

# Flat timing of the routed netlist under each model's constraints, then the comparison
define views_compare
$(VIEWS_CHECK)/flat-$(1)-$(2).tsv: $(VIEWS_WORK)/sdc/$(1).model.sdc $(VIEWS_VERILOG) $(VIEWS_SPEF) scripts/views/flat_ports.tcl \
		$(call views_seq,$(2))
	@VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
		VIEWS_SDC=$$< VIEWS_OUTPUT=$$@ $(VIEWS_STEP) -k flat-$(1)-$(2) $(VIEWS_CHECK)/flat-$(1)-$(2).log \
		sta -no_init -no_splash -exit scripts/views/flat_ports.tcl

$(VIEWS_CHECK)/model-$(1)-$(2).status: $(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2).lib $(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2)_early.lib \
		$(VIEWS_CHECK)/flat-$(1)-$(2).tsv scripts/views/compare_model.py
	@$(VIEWS_STEP) -k model-$(1)-$(2) $(VIEWS_CHECK)/model-$(1)-$(2) $(PYTHON_EXE) scripts/views/compare_model.py \
		$$< $(VIEWS_CHECK)/flat-$(1)-$(2).tsv $(1) $(2) $(VIEWS_LOAD) $(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2)_early.lib

# The model and its twin read by OpenSTA under a top of one instance, outputs against flat timing
$(VIEWS_CHECK)/use-$(1)-$(2).status: $(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2).lib $(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2)_early.lib \
		$(VIEWS_CHECK)/flat-$(1)-$(2).tsv $(VIEWS_WORK)/sdc/$(1).model.sdc $(VIEWS_VERILOG) scripts/views/use_model.tcl
	@VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_MODEL=$$< \
		VIEWS_EARLY=$(VIEWS_DIR)/lib/twinberry_l0p_$(1)_$(2)_early.lib VIEWS_SDC=$(VIEWS_WORK)/sdc/$(1).model.sdc \
		VIEWS_FLAT=$(VIEWS_CHECK)/flat-$(1)-$(2).tsv VIEWS_OUTPUT=$(VIEWS_CHECK)/use-$(1)-$(2).tsv \
		$(VIEWS_STEP) -k use-$(1)-$(2) $(VIEWS_CHECK)/use-$(1)-$(2) sta -no_init -no_splash -exit scripts/views/use_model.tcl
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_compare,$(mode),$(corner)))))
