# Floorplan settings

# Core of 255.96 x 127.98 um (4,740 sites by 474 rows) and a 2.16 um ring for the pins.
# The first placement of the complete RTL had 9,628 um2 of cells with taps and 6,671 um2
# of macros, which is 49.8% of this core.
export CORE_AREA = 2.16 2.16 258.12 130.14
export DIE_AREA = 0 0 260.28 132.30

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
