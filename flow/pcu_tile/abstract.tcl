# Tile abstract and timing view at one corner

set corner $::env(ABSTRACT_CORNER)
foreach library $::env([dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# The view must carry no input driver, because write_timing_model would add its delay to every arc
set ::tile_abstract 1

# A routed tile's arcs carry its clock tree, so the top sees its registers where they are clocked. The tree's
# insertion also goes into the view as its clock tree path, for the top's tree builder.
if {[string match 6_* $::env(ABSTRACT_DATABASE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TILE_FLOW_SDC)
if {[string match 6_* $::env(ABSTRACT_DATABASE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name pcu_tile_$corner $::env(ABSTRACT_DIR)/pcu_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/pcu_tile.lef
