# Whole sign-off of both levels from a clean checkout, with the project's own checks

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-top signoff-own signoff-handoff

signoff: signoff-tile signoff-top signoff-own signoff-handoff

# Tile: routed, its views from the routed database, then the whole run
signoff-tile:
	$(MAKE) tile-final
	$(MAKE) tile-abstract TILE_ABSTRACT_STAGE=6_final
	$(MAKE) top-floorplan
	cmp build/pcu/results/asap7/pcu/base/pcu_tile_power_sources.toml signoff/pcu_tile_power_sources.toml
	$(MAKE) tile-cells
	signoff run signoff/pcu_tile.toml -j $(SIGNOFF_JOBS)

# Top: routed on the routed tile's views, then the whole run
signoff-top: signoff-tile
	$(MAKE) top-final
	signoff run signoff/pcu.toml -j $(SIGNOFF_JOBS)

# Own checks for what the sign-off does not measure. Each runs even when an earlier one fails.
OWN_CHECKS = check-reset scan-shift flat-timing exit-criteria clock-tree-tile clock-tree-top check-top-floorplan flat-ir \
	top-cells

signoff-own: signoff-top
	status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) $$check TOP_FLOORPLAN_DATABASE=$(abspath $(TOP_RESULTS))/6_final.odb || { status=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$status

# Hand-off views of both levels from the routed databases, read back and listed
signoff-handoff: signoff-top
	$(MAKE) handoff
