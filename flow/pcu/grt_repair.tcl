# Repair after global route: slews, loads, setup and hold with the global route's parasitics, legalization of the
# new and resized cells, and a new global route of the whole top
# The flow's own repair after global route routes the changed nets incrementally, and on this top that ran for over an
# hour (run top_grt_3); the ECO stage's incremental route of about 20,000 touched nets also ran for over 40
# minutes in its rounds against congestion (run top_route_5). A whole global route of the top takes about 25.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_0_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
repair_constraints
estimate_parasitics -global_routing
repair_cells

utl::info FLW 940 "grt repair: [keep_clock_buffers] clock tree buffers and inverters kept as they are"
set before [record_cells]

report_worst {Before the repair, global route parasitics}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_repair_before.rpt

repair_all
utl::info FLW 941 "grt repair: [release_clock_buffers] kept cells released"
global_connect
report_worst {After the repair}

utl::info FLW 942 "grt repair: [restore_register_widths $before] registers and clock gates back to their width"
report_worst {After the registers' widths are restored}
# The repaired top before legalization, saved so that the legalization can be studied without the repair's 40 minutes
orfs_write_db $::env(RESULTS_DIR)/5_1_1_grt_repaired.odb
set fp [open $::env(RESULTS_DIR)/5_1_1_grt_repaired.cells w]
puts $fp $before
close $fp
legalize_changed_cells $before

# The whole top is routed again, with the stage's own settings
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
report_worst {After the new global route}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_repair_after.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
