# Lane tile pcu_tile on ASAP7, driven by mk/flow.mk

export PLATFORM = asap7
export DESIGN_NAME = pcu_tile
export DESIGN_NICKNAME = pcu_tile

TILE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TILE_COMMON_DIR := $(abspath $(TILE_FLOW_DIR)/../common)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_VERILOG_FILES)
export SDC_FILE = $(TILE_FLOW_DIR)flow.sdc
export TILE_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)setup.tcl

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)pdn.tcl
export TILE_SCAN_TCL = $(TILE_COMMON_DIR)/scan.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)place.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)clock.tcl
export HOLD_SLACK_MARGIN = 15
export MIN_CLK_ROUTING_LAYER = M4
