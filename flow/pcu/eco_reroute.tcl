# Routing ECO on the routed top: the nets that the detailed router's last pass left with violations lose their wires
# and are routed again, with every other wire kept
# ECO_INPUT is the routed, filled database, ECO_OUTPUT the one written, ECO_DRC_REPORT the router's report of its
# last pass. On top_route_12 the ECO's detailed route ended its tenth pass with 10 violations among six nets at the
# east edge of u_sout1 (runs/top_route_12.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
remove_fillers

set block [ord::get_db_block]
set nets [dict create]
set report [open $::env(ECO_DRC_REPORT)]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} { continue }
    foreach source [regexp -all -inline {net:\S+} $line] {
        # The report escapes the name's / and brackets as the database may store them
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set name [string map {\\ {}} $name]
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            utl::error FLW 965 "reroute: net $name of the router's report not found"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
        dict set nets $name $net
    }
}
close $report
if {[dict size $nets] == 0} {
    utl::error FLW 966 "reroute: no signal net in $::env(ECO_DRC_REPORT)"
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
