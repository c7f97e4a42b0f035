# Parasitics of a routed top for an ECO
# A session of its own: extract_parasitics encodes every net's wire again, and a database written after it left the
# detailed router 0.7 million violations at a fifth of its first pass on the slew ECO of top_route_12, with every
# other wire kept (run top_route_13).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
