# Routing settings

# Global route
# Signals stay on M2 to M7 (config.mk) and the floorplan's M7 obstructions keep every third
# track free for the SoC. The stock layer adjustment and antenna settings are kept, since
# ASAP7 has no antenna rules.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# The stage's own two-corner repair is skipped: flow/repair_corners.tcl repairs on the
# global routes one corner a session
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
