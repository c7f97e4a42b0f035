# Flat IR drop of one tile under the top's M8 and M9 grid, against the tile's own sign-off IR run

FLAT_IR_DIR := $(BUILD)/flat_ir
FLAT_IR_TILE_RESULTS ?= $(BUILD)/pcu_tile/results/asap7/pcu_tile/base
FLAT_IR_TILE_ODB ?= $(FLAT_IR_TILE_RESULTS)/6_final.odb
FLAT_IR_TILE_SPEF ?= $(FLAT_IR_TILE_RESULTS)/6_final.spef
FLAT_IR_TOP_ODB ?= $(BUILD)/pcu/results/asap7/pcu/base/2_floorplan.odb
FLAT_IR_INSTANCE ?= u_tile0
FLAT_IR_ACTIVITY ?= $(BUILD)/signoff/pcu_tile/activity/activity.tcl
FLAT_IR_SIGNOFF_REPORT ?= $(BUILD)/signoff/pcu_tile/report.json

# Percent of pins that must find their workload activity, or the activity is from another netlist than the tile's
FLAT_IR_MIN_ANNOTATED ?= 90

# The tile's sign-off IR run works at the nominal voltage of the typical corner, and so does this one.
FLAT_IR_SUPPLY ?= 0.7

.PHONY: flat-ir

flat-ir:
	@mkdir -p $(FLAT_IR_DIR) && rm -f $(FLAT_IR_DIR)/summary.txt
	@libs="$$($(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/pcu_tile/config.mk) \
	  print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')"; \
	test -n "$$libs" || { echo "flat IR: no typical-corner libraries from the platform"; exit 1; }; \
	FLAT_IR_DIR=$(abspath $(FLAT_IR_DIR)) FLAT_IR_LIBS="$$libs" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FLAT_IR_TILE_ODB=$(abspath $(FLAT_IR_TILE_ODB)) FLAT_IR_TILE_SPEF=$(abspath $(FLAT_IR_TILE_SPEF)) \
	  FLAT_IR_TOP_ODB=$(abspath $(FLAT_IR_TOP_ODB)) FLAT_IR_INSTANCE=$(FLAT_IR_INSTANCE) \
	  FLAT_IR_SDC=$(abspath constraints/pcu_tile_func.sdc) FLAT_IR_ACTIVITY=$(abspath $(FLAT_IR_ACTIVITY)) \
	  FLAT_IR_SIGNOFF_REPORT=$(abspath $(FLAT_IR_SIGNOFF_REPORT)) \
	  FLAT_IR_TILE_LIMITS=$(abspath signoff/pcu_tile.limits.toml) FLAT_IR_TOP_LIMITS=$(abspath signoff/pcu.limits.toml) \
	  FLAT_IR_SUPPLY=$(FLAT_IR_SUPPLY) FLAT_IR_MIN_ANNOTATED=$(FLAT_IR_MIN_ANNOTATED) \
	  openroad -no_splash -no_init -threads 4 -exit $(abspath scripts/flat_ir.tcl) > $(FLAT_IR_DIR)/flat_ir.log 2>&1; \
	status=$$?; \
	cat $(FLAT_IR_DIR)/summary.txt 2>/dev/null || tail -n 20 $(FLAT_IR_DIR)/flat_ir.log; \
	exit $$status
