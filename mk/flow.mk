# Lane tile pcu_tile: synthesis, floorplan, placement, trial global route, CI checks and abstracts

TILE_WORK := $(BUILD)/pcu_tile
TILE_VARIANT ?= base
TILE_RTL ?= rtl
TILE_CONFIG := flow/pcu_tile/config.mk
TILE_RESULTS = $(TILE_WORK)/results/asap7/pcu_tile/$(TILE_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/pcu_tile/$(TILE_VARIANT)
TILE_STAMPS = $(TILE_WORK)/stamps/$(TILE_VARIANT)
TILE_ABSTRACT_DIR = $(TILE_WORK)/abstract$(if $(filter-out base,$(TILE_VARIANT)),/$(TILE_VARIANT))

# Sources as the design description lists them, or a trial's copy of both
TILE_DESIGN ?= designs/pcu_tile.json
TILE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')
TILE_VERILOG = $(patsubst rtl/%,$(TILE_RTL)/%,$(TILE_FILES))

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
	WORK_HOME=$(abspath $(TILE_WORK)) FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=6 \
	DONT_USE_CELLS='$(TILE_DONT_USE)' TILE_VERILOG_FILES='$(abspath $(TILE_VERILOG))'

# Stage inputs
# A stage runs again when the content of its inputs changes. The previous stage's hash is one of them.
TILE_SDC = constraints/pcu_tile_func.sdc constraints/pcu_tile_shift.sdc constraints/pcu_tile_ports.sdc flow/pcu_tile/flow.sdc
TILE_SYNTH_INPUTS = $(TILE_VERILOG) $(TILE_SDC) $(TILE_CONFIG)
TILE_FLOORPLAN_INPUTS = $(TILE_STAMPS)/synth.sha256 flow/common/scan.tcl \
	$(addprefix flow/pcu_tile/,setup.tcl floorplan.tcl pins.tcl pdn.tcl)
TILE_PLACE_INPUTS = $(TILE_STAMPS)/floorplan.sha256 flow/pcu_tile/place.tcl
TILE_CTS_INPUTS = $(TILE_STAMPS)/place.sha256 flow/pcu_tile/clock.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-grt tile-route tile-final tile-ci tile-abstract tile-check tile-paths tile-image FORCE
FORCE:

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb tile-paths tile-check
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TILE_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: $* inputs changed"; fi

$(TILE_STAMPS)/floorplan.sha256: $(TILE_RESULTS)/1_synth.odb
$(TILE_STAMPS)/place.sha256: $(TILE_RESULTS)/2_floorplan.odb
$(TILE_STAMPS)/cts.sha256: $(TILE_RESULTS)/3_place.odb

# Synthesis
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "cells$$|Chip area" $(TILE_REPORTS)/synth_stat.txt | tail -2

# Floorplan, scan flops, taps and power grid
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha256
	$(TILE_ORFS) do-floorplan

# Global placement, with the chains stitched
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/place.sha256
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and global route
$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sha256
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-5_1_grt

# Detailed route and filler
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, report and GDS
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

# Worst placed path of each class at the slow corner
tile-paths: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/pcu_tile/report_paths.tcl) RUN_LOG_NAME_STEM=3_paths \
	  PATHS_DATABASE=3_place.odb

# Floorplan and scan targets on the placed tile
tile-check: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_DATABASE=3_place.odb

# Cell classes, hold-buffer share and SLVT share of the routed tile
# The target has no prerequisite, to avoid starting a flow run. A missing database fails the check.
TILE_CELLS_DATABASE ?= $(TILE_RESULTS)/6_final.odb

.PHONY: tile-cells
tile-cells:
	CELLS_DATABASE=$(TILE_CELLS_DATABASE) openroad -exit -no_splash $(abspath scripts/report_cells.tcl)

# SLVT share of the routed top's own cells, and of the whole unit with the routed tile's cells in every tile. The
# hold-buffer target is the tile's, so the top's share is reported only.
TOP_CELLS_DATABASE ?= $(TOP_RESULTS)/6_final.odb

.PHONY: top-cells
top-cells:
	CELLS_DATABASE=$(TOP_CELLS_DATABASE) CELLS_TILE_DATABASE=$(TILE_CELLS_DATABASE) CELLS_CLOCK_PORT="clk s_axi_aclk" \
	  CELLS_HOLD_LIMIT=none openroad -exit -no_splash $(abspath scripts/report_cells.tcl)

# Placement picture for the run records
tile-image: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) RUN_LOG_NAME_STEM=3_image \
	  IMAGE_DATABASE=$(abspath $(TILE_RESULTS))/3_place.odb IMAGE_BOXES=$(abspath $(TILE_REPORTS))/3_place_boxes.txt
	klayout -zz -r flow/common/layout_image.py -rd boxes=$(TILE_REPORTS)/3_place_boxes.txt -rd png=$(TILE_REPORTS)/3_place.png

# CI: the flow through global placement, the constraint, macro and supply checks with each SDC, and the
# floorplan check
TILE_CI_SDC = flow/pcu_tile/flow.sdc constraints/pcu_tile_func.sdc constraints/pcu_tile_shift.sdc

tile-ci: $(TILE_RESULTS)/3_3_place_gp.odb
	status=0; \
	for sdc in $(TILE_CI_SDC); do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/ci_checks.tcl) RUN_LOG_NAME_STEM=3_ci_$$(basename $$sdc .sdc) \
	    CI_DATABASE=3_3_place_gp.odb CI_SDC=$$sdc || status=1; \
	done; \
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_floorplan_gp \
	  CHECK_DATABASE=3_3_place_gp.odb || status=1; \
	exit $$status

# Abstracts of the placed tile, one corner a session
tile-abstract: $(addprefix $(TILE_ABSTRACT_DIR)/pcu_tile_,slow.lib typ.lib fast.lib)

# The top's placement may start from the placed tile; sign-off takes the views of the routed one.
TILE_ABSTRACT_STAGE ?= 3_place

$(TILE_ABSTRACT_DIR)/pcu_tile_%.lib: $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb flow/pcu_tile/abstract.tcl $(TILE_SDC)
	mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/pcu_tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_DATABASE=$(TILE_ABSTRACT_STAGE).odb ABSTRACT_CORNER=$* ABSTRACT_DIR=$(abspath $(@D))
