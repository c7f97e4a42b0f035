# Floorplan targets of the placed top

TOP_FLOORPLAN_DATABASE ?= $(TOP_RESULTS)/3_place.odb

.PHONY: check-top-floorplan

# The target has no prerequisite, to avoid starting a flow run. A missing database fails the check.
check-top-floorplan:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/check_top_floorplan.tcl) RUN_LOG_NAME_STEM=check_top_floorplan \
	  TOP_FLOORPLAN_DATABASE=$(abspath $(TOP_FLOORPLAN_DATABASE))
