# Before the final report

source $::env(FLOW_DIR)/route_upper_layers.tcl
source $::env(FLOW_DIR)/register_names.tcl
