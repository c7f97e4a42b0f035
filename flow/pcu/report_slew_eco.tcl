# Slews and timing of the slew ECO's global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] repair_common.tcl]
repair_constraints
estimate_parasitics -global_routing

# The routed nets take the extraction of the ECO's input, less the nets that lost their wires. A new extraction in
# this session would write those nets with no wire at all, and write_spef -nets stopped with a segmentation fault
# on the list of 48,000 routed nets.
set unrouted [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set unrouted [string map {\\ {}} [$net getName]] 1
    }
}
set input [open $::env(ECO_SPEF)]
set output [open $::env(RESULTS_DIR)/5_3_slew_routed.spef w]
set names [dict create]
set skip 0
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
        set skip [dict exists $unrouted $name]
        incr dropped $skip
    }
    if {!$skip} { puts $output $line }
    if {$skip && [string match {\*END*} $line]} { set skip 0 }
}
close $input
close $output
utl::info FLW 986 "slew eco report: [dict size $unrouted] nets without wires, $dropped of them dropped from the extraction"
if {$dropped == 0} {
    utl::error FLW 987 "slew eco report: no rerouted net found in $::env(ECO_SPEF)"
}
read_spef $::env(RESULTS_DIR)/5_3_slew_routed.spef

# read_spef leaves every net that it does not name with no wire, so the rerouted nets are estimated again
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    est::estimate_parasitic_net [get_nets -of_objects $pin]
}

report_worst {Slew ECO, rerouted nets on their global route}
report_tns -digits 1
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_3_slew_grt_violators.rpt
set over [slew_violators]
utl::info FLW 985 "slew eco report: [llength $over] pins over the 320 ps limit (5_3_slew_grt_violators.rpt)"
