# Timing model and abstract of a routed level at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The mode's SDC drives every input with a buffer, whose delay write_timing_model would add to every arc. The
# command is made a no-op for this session, so the SDC stays as sign-off reads it.
proc set_driving_cell {args} {}

# Arcs carry the block's own clock tree, and its insertion is also the view's clock tree path
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The user of the view applies the derates, so its arcs carry none
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(CORNERS) $::env(HANDOFF_VIEW_DIR)/${name}_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEW_DIR)/$name.lef
