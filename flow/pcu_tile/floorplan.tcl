# Tile floorplan additions

source $::env(TILE_SCAN_TCL)

# Scan flops go in before the taps and the grid, so that legalization sees their size
scan_swap_flops scan_en
