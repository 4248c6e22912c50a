# Finishing settings

# Final report
# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021),
# and synthesis names one register array's bits unlike the RTL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl

# GDS
# The fakeram macros have no layout in the kit and stay black boxes in the merged GDS
export GDS_ALLOW_EMPTY = fakeram.*
