# Clock tree settings

# Tree
# SLVT buffers are allowed on the clock tree, which has under a thousand cells, to stay
# inside the 350 ps insertion limit
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl

# Repair after the tree
# The stock repair runs before the lane clocks exist, so it is skipped and the hook repairs
# once the constraints have been read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Margins in ps
# Hold at the tree is repaired to no margin, and to the full margin on the global routes
export HOLD_SLACK_MARGIN = 10
export CTS_HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# Hold cells
# The kit's delay cells, freed for hold repair alone (flow/repair_corner.tcl). They give two
# to three times the delay of BUFx2 for 1.4 times its area.
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
