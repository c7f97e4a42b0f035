# Tile after clock tree synthesis

# Port budgets follow the tree: read the constraints again now that the registers' clock arrival is known
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
