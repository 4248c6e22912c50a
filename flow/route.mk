# Routing settings

# Global route
# Signals stay on M2 to M7 (config.mk) and the floorplan's M7 obstructions keep every third
# track free for the SoC. The stock layer adjustment and antenna settings are kept, since
# ASAP7 has no antenna rules.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
