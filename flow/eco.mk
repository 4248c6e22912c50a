# Routed-database ECO settings

# Margins in ps over the extracted wires
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
