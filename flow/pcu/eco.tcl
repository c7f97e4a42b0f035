# ECO on the routed top: repair slews, loads, setup and hold with the extracted parasitics, legalize the new and
# resized cells, and route the top again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
repair_constraints

# Parasitics of the routed top, extracted as the final stage does. Nets that the repair makes or changes get the
# placement estimate.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_in.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_in.spef
repair_cells

set block [ord::get_db_block]
utl::info FLW 931 "eco: [keep_clock_buffers] clock tree buffers and inverters kept as they are"

# Cells and their places before the repair
set before [record_cells]
report_worst {Before the ECO}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_3_eco_before.rpt

remove_fillers
repair_all
utl::info FLW 934 "eco: [release_clock_buffers] kept cells released"
global_connect
report_worst {After the repair, new nets on placement parasitics}

utl::info FLW 933 "eco: [restore_register_widths $before] registers and clock gates back to their width"
report_worst {After the registers' widths are restored}
legalize_changed_cells $before

# The whole top is routed again from a new global route. Routing only the nets of new, moved or resized cells and
# the nets whose pins changed, on the routed top with every other net's wires kept, failed on the copy of
# top_route_5 repaired after global route: the detailed router's first pass read 0.76 to 2.8 million violations and
# broke 6,994 nets, unchanged ones among them (checkConnectivity), in four forms of the stage, while a probe without
# the repair (83 nets' wires taken out) read 770 at half of its first pass. The cause was not found
# (runs/top_route_6.rst), so no routed wire is kept: the stage costs a global and a detailed route of the whole top.
proc ::cell_kind {master_name} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
    return $kind
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location old_name
        if {$location eq [$inst getLocation] && [cell_kind $old_name] eq [cell_kind [[$inst getMaster] getName]]} {
            continue
        }
    }
    incr changed
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
utl::info FLW 930 "eco: $changed new, moved or resized cells; the wires of $unrouted nets taken out"
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
source [file join [file dirname [info script]] global_route.tcl]
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst {After the new global route}

# The router's settings are the route stage's
set router_args {}
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter $::env(ECO_DRT_END_ITERATION) \
    {*}$router_args -verbose 1
if {![design_is_routed]} {
    error "eco: the top has unrouted nets after the ECO's detailed route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
