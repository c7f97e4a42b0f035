# Detailed route, fill and the database of an ECO pass (flow/pcu/eco.tcl), in its session or from its saved global
# route (5_3_eco_grt.odb) in a session of its own
if {![info exists ::eco_in_session]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_fillcell.odb"}]
    load_design 5_3_eco_grt.odb 5_1_grt.sdc
}
# The router's report of its last pass; flow/pcu/eco_reroute.tcl names its own
if {![info exists ::eco_drc_report]} {
    set ::eco_drc_report 5_3_eco_drc.rpt
}

# ECO_REROUTE_NETS lose their wires too
if {[info exists ::env(ECO_REROUTE_NETS)]} {
    foreach name $::env(ECO_REROUTE_NETS) {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 988 "eco route: no net $name"
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 989 "eco route: the wires of [llength $::env(ECO_REROUTE_NETS)] more nets taken out"
}

# ECO_REROUTE_ALL=1 takes out every signal wire and keeps the guides. On top_route_13 the router with the other
# wires kept stopped in its third pass twice with DRT-1231, each time on a scan pin of an unchanged register in a
# band (u_passthrough/pt_out_data[6] SE, u_sout1/gen_entry[8].stored[25] SI).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    utl::info FLW 990 "eco route: the wires of all $unrouted routed signal nets taken out"
}

# ECO_REROUTE_CLOCKS=1 takes out the wires of the clock nets and of every net with a non-default rule. With every
# wire kept and nothing changed, the router's first pass on the clean routed top_route_13 read 770 spacing violations
# on M1 and M2, 529 of them at clock nets (run top_route_14).
if {[info exists ::env(ECO_REROUTE_CLOCKS)] && $::env(ECO_REROUTE_CLOCKS)} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    utl::info FLW 992 "eco route: the wires of $unrouted clock and non-default-rule nets taken out"
}

# The router's settings are the route stage's
set router_args {}
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/$::eco_drc_report -droute_end_iter $::env(ECO_DRT_END_ITERATION) \
    {*}$router_args -verbose 1
if {![design_is_routed]} {
    error "eco: the top has unrouted nets after the ECO's detailed route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$eco_output
