# Exit criteria: bank read and cross-lane slack across the hierarchy, and the tile's hold-buffer share

EXIT_CRITERIA_DIR ?= $(BUILD)/exit_criteria
EXIT_CRITERIA_HOLD_LIMIT ?= 8

# Bank entries, FU input registers and cross-lane registers of eight tiles with three stages each (six, three and
# one 32-bit words a stage)
EXIT_CRITERIA_REGISTERS = 4608 2304 768

.PHONY: exit-criteria

# Flat timing here takes setup and hold of both classes at both corners. Its own verdict also counts the worst path of
# the whole unit, which is not an exit criterion, so its status is ignored and its rows are judged below.
exit-criteria:
	@mkdir -p $(EXIT_CRITERIA_DIR)
	@rm -f $(EXIT_CRITERIA_DIR)/tile_cells.log $(EXIT_CRITERIA_DIR)/summary.txt
	-$(MAKE) --no-print-directory flat-timing FLAT_TIMING_DIR=$(EXIT_CRITERIA_DIR)/flat_timing \
	  FLAT_TIMING_CLASS_CHECKS="setup hold"
	-CELLS_HOLD_LIMIT=$(EXIT_CRITERIA_HOLD_LIMIT) $(MAKE) --no-print-directory tile-cells \
	  > $(EXIT_CRITERIA_DIR)/tile_cells.log 2>&1
	EXIT_FLAT_DIR=$(EXIT_CRITERIA_DIR)/flat_timing EXIT_CELLS_LOG=$(EXIT_CRITERIA_DIR)/tile_cells.log \
	  EXIT_HOLD_LIMIT=$(EXIT_CRITERIA_HOLD_LIMIT) EXIT_REGISTERS="$(EXIT_CRITERIA_REGISTERS)" \
	  EXIT_SUMMARY=$(EXIT_CRITERIA_DIR)/summary.txt \
	  EXIT_INPUTS="$(FLAT_TIMING_TOP_NETLIST) $(FLAT_TIMING_TOP_SPEF) $(FLAT_TIMING_TILE_NETLIST) \
	    $(FLAT_TIMING_TILE_SPEF) $(TILE_CELLS_DATABASE)" \
	  sta -no_splash -exit $(abspath scripts/exit_criteria.tcl)
