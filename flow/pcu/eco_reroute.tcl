# Routing ECO on the routed top: the nets that the detailed router's last pass left with violations lose their wires
# and are routed again, with every other wire kept
# ECO_INPUT is the routed, filled database, ECO_OUTPUT the one written, ECO_DRC_REPORT the router's report of its
# last pass. On top_route_12 the ECO's detailed route ended its tenth pass with 10 violations among six nets at the
# east edge of u_sout1 (run top_route_12).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
remove_fillers
source [file join [file dirname [info script]] repair_common.tcl]

set nets [dict create]
foreach net [router_report_nets $::env(ECO_DRC_REPORT)] {
    dict set nets [$net getName] $net
}
dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 967 "reroute: net $name has no route guides"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 968 "reroute: the wires of [dict size $nets] nets taken out: [dict keys $nets]"

# Detailed route, fill and the database as the ECO's own route does them
set ::eco_in_session 1
set ::eco_drc_report 5_3_reroute_drc.rpt
set eco_output $::env(ECO_OUTPUT)
source [file join [file dirname [info script]] eco_route.tcl]
