# Repair after global route: slews, loads, setup and hold with the global route's parasitics, incremental
# legalization, and a new global route of the whole top
# The flow's own repair after global route routes the changed nets incrementally, and on this top that ran for over an
# hour (runs/top_grt_3.rst); the ECO stage's incremental route of about 20,000 touched nets also ran for over 40
# minutes in its rounds against congestion (runs/top_route_5.rst). A whole global route of the top takes about 25.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_0_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] global_route.tcl]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The clock trees' buffers and inverters stay as built
set block [ord::get_db_block]
set buffer_like [dict create]
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set buffer_like [get_property $cell name] 1
    }
}
set clock_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $buffer_like [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            incr clock_cells
            break
        }
    }
}
utl::info FLW 940 "grt repair: $clock_cells clock tree buffers and inverters kept as they are"

puts "\n=== Before the repair, global route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_repair_before.rpt

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 10
puts "\n=== After the repair, new nets on placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_placement -incremental
check_placement -verbose

# The whole top is routed again, with the stage's own settings
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
puts "\n=== After the new global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_repair_after.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
