# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Repair margins in percent of the Liberty limits
# The first pass, repaired to the limits on estimated wires, had about 100 pins over the
# 320 ps slew limit on its extracted wires (worst 377 ps, on high-fanout nets), so every
# repair_design of the flow keeps a fifth of the limit in hand
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
