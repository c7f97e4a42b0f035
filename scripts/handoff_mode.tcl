# Constraints of one mode, with the budgets' reference registers resolved on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival at the block's registers, so the tree is propagated. The
# written file names the register that at_mean_arrival chose, and needs no sign-off script to be read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
