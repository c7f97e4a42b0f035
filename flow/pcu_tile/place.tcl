# Tile scan chains, stitched once the flops have a place

source $::env(TILE_SCAN_TCL)

scan_stitch 2 scan_in scan_out 5.4

# Port and repair buffers from this stage join the supplies here, where ORFS would wait until the final report
global_connect
