# Top after clock tree synthesis

# Port budgets follow the tree: read the constraints again now that the registers' clock arrival is known
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_max_transition 320 [current_design]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
