# Routed-database ECO settings

# Margins in ps over the extracted wires
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5

# Iterations of the detailed router on the changed nets (flow/eco_repair.tcl says why)
export ECO_DROUTE_END_ITER = 20
