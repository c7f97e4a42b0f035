# ECO on the routed top: repair slews, loads, setup and hold with the extracted parasitics, then route the changed nets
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
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

report_worst {Before the ECO}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_3_eco_before.rpt

# The global router starts from the routed top's guides. Without them its incremental mode holds no route at all and
# routes every net of the top again once the repair adds a net: on the fourth routed top that had not ended after
# 40 minutes. With them, a probe that moved 259 cells rerouted 41 nets in about a second.
remove_fillers
read_guides $::env(ECO_GUIDES)
global_route -start_incremental
repair_all
report_worst {After the repair, new nets on placement parasitics}

# Legalization moves only cells that are not legal where they stand, and those that must make room for them. With
# every unchanged cell locked, a resized flop in the east band found no site (DPL-0017 on the fourth routed top), and
# with only the cells within 3 um of a resized one left free an unchanged flop beside it found none either. On the
# fourth routed top this moved 11,904 cells of the routed top up to 72 um, and the half-perimeter wire length grew 16%.
detailed_placement -incremental
check_placement -verbose

# Every net that touches a new, moved or resized cell is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 930 "eco: $changed new, moved or resized cells, [dict size $touched] nets to route again"
# The incremental route of the fourth routed top's 20,428 touched nets was still in its maze rounds against congestion
# after 40 minutes, so it gets five rounds, and overflow left after them is the detailed router's to clear. With five
# rounds it still ran for over an hour on the fourth and fifth routed tops and was stopped (runs/top_route_5.rst).
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
