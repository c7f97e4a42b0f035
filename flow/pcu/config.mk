# pcu top level on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/pcu

export DESIGN_NAME = pcu
export DESIGN_NICKNAME = pcu
export PLATFORM = asap7

# Design
# The top reads every RTL file but the tile's own. The tile is a black box from its Liberty view, and the
# front end gets a port-only copy of its header, written by mk/top.mk.
TILE_ONLY_RTL := $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; \
	print(" ".join(f for f in json.load(open("designs/pcu_tile.json"))["files"] if f not in ("rtl/pcu_pkg.sv", "rtl/pcu_clock_gate.sv")))')
TILE_PORTS = $(WORK_HOME)/pcu_tile_ports.sv
export VERILOG_FILES = $(filter-out $(addprefix $(PROJECT_ROOT)/,$(TILE_ONLY_RTL)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
	$(TILE_PORTS)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pcu_func.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Hardened tile and FIFO macro
# The tile's abstract comes from its own flow. TILE_ABSTRACT can point elsewhere while that flow has none.
TILE_ABSTRACT ?= $(PROJECT_ROOT)/build/pcu_tile/abstract
export TILE_LEF = $(TILE_ABSTRACT)/pcu_tile.lef
export TILE_LIB_SLOW = $(TILE_ABSTRACT)/pcu_tile_slow.lib
export TILE_LIB_FAST = $(TILE_ABSTRACT)/pcu_tile_fast.lib
FIFO_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FIFO_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(FIFO_MACRO_LEF) $(TILE_LEF)
TILE_GDS ?= $(PROJECT_ROOT)/build/pcu_tile/results/asap7/pcu_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(FIFO_MACRO_LIB) $(TILE_LIB_SLOW)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FIFO_MACRO_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FIFO_MACRO_LIB) $(TILE_LIB_FAST)
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Synthesis
# Unit hierarchy is kept so that the floorplan can fence each unit by its instance names.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_flops.tcl
export SCAN_TCL = $(PROJECT_ROOT)/flow/common/scan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/power_grid.tcl
export POST_PDN_TCL = $(TOP_FLOW)/power_sources.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(TOP_FLOW)/constraints.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pre_detail_place.tcl
export PLACE_DENSITY = 0.45
# Routability-driven inflation made global placement diverge inside the narrow bands (GPL-0307), and the buffers that
# timing-driven placement adds belong to no region and diverged in the channels. Repair buffers the nets afterwards.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# Repair buffers on nets that cross the array land over the tiles and must move out to a row in a channel or band.
# The limit is in um, and the first placement moved one cell 111 um.
export TOP_MAX_DISPLACEMENT = 150
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(TOP_MAX_DISPLACEMENT) $(TOP_MAX_DISPLACEMENT)}
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Clock tree
# Port budgets follow the tree, so timing is repaired in the hook once the constraints see the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export MIN_CLK_ROUTING_LAYER = M4
# A buffer every 50 um along the tree's trunks: the tree builder's own spacing left the balance target at 736.3 ps,
# and 50 um at 702.8 ps with the same floorplan (run top_route_3).
export CTS_BUF_DISTANCE = 50

# Global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# Final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
