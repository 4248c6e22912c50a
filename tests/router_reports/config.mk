# Router report test design
export PLATFORM              = asap7
export DESIGN_NAME           = gcd
export DESIGN_NICKNAME       = router_reports_gcd
export VERILOG_FILES         = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE              = $(FLOW_HOME)/designs/asap7/gcd/constraint.sdc
export CORE_UTILIZATION      = 65
export CORE_ASPECT_RATIO     = 1
export CORE_MARGIN           = 0.5
export PLACE_DENSITY         = 0.35
export SKIP_LAST_GASP        = 1
export NUM_CORES             = 4

# Routing layers and tree as in the block
# The tree's root nets get the clock tree's non-default rule, as the block's do.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export CTS_BUF_LIST          = BUFx12f_ASAP7_75t_R
