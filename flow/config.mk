# Twinberry-L0P flow settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = twinberry_l0p
export DESIGN_NICKNAME = twinberry_l0p
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/sdc/flow.sdc
export TWINBERRY_SDC_DIR = $(PROJECT_DIR)/sdc

# Threads
# The placers here take no seed, so the thread count stays fixed for runs to repeat
export NUM_CORES = 8
export SYNTH_REPEATABLE_BUILD = 1

# Reports
# The stock metrics took about 3 minutes a placement stage at this size, so they are off
# and the timing is reported by a script of its own
export SKIP_REPORT_METRICS = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Cells and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept out of
# synthesis by flow.mk and is used by repair only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# FSM recoding is off: it made the core's writeback_source, which has no reset, one-hot,
# and the sign-off comparison with the RTL cannot pair a recoded register without a reset
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
