# Scan shift simulation of the final netlists

PYTHON3 ?= python3
SCAN_SEED ?= 1

.PHONY: scan-shift scan-shift-tile scan-shift-top

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(PYTHON3) scripts/scan_shift.py --level tile --seed $(SCAN_SEED)

# The top reads the tile's final netlist for its eight tile instances
scan-shift-top:
	$(PYTHON3) scripts/scan_shift.py --level top --seed $(SCAN_SEED)
