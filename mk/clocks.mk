# Clock arrival at the registers of the routed tile and top, at the slow and fast corners

CLOCK_TREE_DIR := $(BUILD)/clock_tree
CLOCK_TREE_CORNERS := slow fast
CLOCK_TREE_PARASITICS ?= spef
TILE_CLOCK_DATABASE ?= $(TILE_RESULTS)/6_final.odb
TOP_CLOCK_DATABASE ?= $(TOP_RESULTS)/6_final.odb

CLOCK_TREE_RUN = run RUN_SCRIPT=$(abspath scripts/report_clock_tree.tcl) NUM_CORES=4 \
	CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) CLOCK_TREE_DIR=$(abspath $(CLOCK_TREE_DIR))

.PHONY: clock-tree-tile clock-tree-top

# The targets have no prerequisite, to avoid starting a flow run. A missing database or tile table fails the report.
# Each corner runs in its own session, and both run even when the first fails. The tile's table is removed first, so
# that the top never reads one left from an earlier database.
clock-tree-tile:
	mkdir -p $(CLOCK_TREE_DIR)
	status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  rm -f $(CLOCK_TREE_DIR)/pcu_tile_$$corner.csv; \
	  $(TILE_ORFS) $(CLOCK_TREE_RUN) RUN_LOG_NAME_STEM=clock_tree_$$corner CLOCK_TREE_CORNER=$$corner \
	    CLOCK_TREE_DATABASE=$(abspath $(TILE_CLOCK_DATABASE)) CLOCK_TREE_SDC=$(abspath constraints/pcu_tile_func.sdc) \
	    || status=1; \
	done; \
	exit $$status

clock-tree-top:
	status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(TOP_ORFS) $(CLOCK_TREE_RUN) RUN_LOG_NAME_STEM=clock_tree_$$corner CLOCK_TREE_CORNER=$$corner \
	    CLOCK_TREE_DATABASE=$(abspath $(TOP_CLOCK_DATABASE)) CLOCK_TREE_SDC=$(abspath constraints/pcu_func.sdc) \
	    CLOCK_TREE_TILE_TABLE=$(abspath $(CLOCK_TREE_DIR))/pcu_tile_$$corner.csv || status=1; \
	done; \
	exit $$status
