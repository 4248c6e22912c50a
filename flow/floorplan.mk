# Floorplan settings

# Core of 253.152 x 126.36 um (4,688 sites by 468 rows) and a 2.16 um ring for the pins.
# Placements of the complete RTL so far had 9,146 to 9,628 um2 of cells with taps, and the
# macros take 6,671 um2, which puts utilization at 49.4% to 51.0% of this core.
export CORE_AREA = 2.16 2.16 255.312 128.52
export DIE_AREA = 0 0 257.472 130.68

export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_mux_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/m7_reserve.tcl

# Rows stop 2 um short of every macro edge, which is the keep-out
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
