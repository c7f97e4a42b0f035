# ECO on the routed top: repair slews, loads, setup and hold with the extracted parasitics, legalize the new and
# resized cells, and route the top again
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_fillcell.odb"}]
load_design $eco_input 5_1_grt.sdc

# A later pass starts from a filled top. Fillers taken out once the extraction is loaded stopped the repair (EST-0104).
remove_fillers
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
repair_constraints

set block [ord::get_db_block]

# Far clock sinks
# A register more than 60 um from its leaf driver moves to the nearest leaf of the same clock within 20 um. The
# tree step clustered two u_sout1 read pointers with the north passthrough registers 90 um away, so their clock
# slew reached 84 ps at TT and the extra wire made u_passthrough/pt_in_credit the latest port register
# (run top_route_10).
proc ::clock_source {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list [$net getName] $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [list [$net getName] $inverted]
        }
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        set net [$input getNet]
    }
}

proc ::is_clock_leaf_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$iterm isOutputSignal] && [$master getType] eq "CORE"
        && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]
        && ![string match ICG* [$master getName]]}]
}

proc ::distance_um {iterm location} {
    set box [$iterm getBBox]
    return [expr {(abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])) / 1000.0}]
}

# A leaf here is a net from a buffer to registers alone. A net that also feeds the tree's balance buffers lies
# earlier in the tree: the first form of this step moved a read pointer onto one 170 ps earlier than its neighbours.
set clock_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_clock_leaf_sink $iterm]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    lappend clock_leaves [list $net [[$driver getInst] getLocation] [clock_source $net] [expr {$others == 0}]]
}

set moved 0
set rewired [dict create]
foreach leaf $clock_leaves {
    lassign $leaf net location source
    foreach iterm [$net getITerms] {
        if {![is_clock_leaf_sink $iterm] || [distance_um $iterm $location] <= 60} { continue }
        set nearest ""
        set nearest_distance 20
        foreach other $clock_leaves {
            lassign $other other_net other_location other_source final
            if {$other_net eq $net || $other_source ne $source || !$final} { continue }
            set distance [distance_um $iterm $other_location]
            if {$distance < $nearest_distance} {
                set nearest $other_net
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            utl::warn FLW 936 "eco: no leaf of the same clock within 20 um of [[$iterm getInst] getName]"
            continue
        }
        utl::info FLW 937 [format "eco: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
            [$net getName] [distance_um $iterm $location] [$nearest getName] $nearest_distance]
        $iterm disconnect
        $iterm connect $nearest
        dict set rewired $net 1
        dict set rewired $nearest 1
        incr moved
    }
}
utl::info FLW 938 "eco: $moved far clock sinks moved to a nearer leaf"

# The rewired nets lose their wires, so they keep the placement estimate below while the rest read the extraction.
# Rewired with their wires and the extraction loaded, the estimator stopped the repair (EST-0104).
dict for {net unused} $rewired {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Parasitics of the routed top, extracted as the final stage does. Nets that the repair makes or changes get the
# placement estimate.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_in.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_in.spef
repair_cells

utl::info FLW 931 "eco: [keep_clock_buffers] clock tree buffers and inverters kept as they are"

# Cells and their places before the repair
set before [record_cells]
report_worst {Before the ECO}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_3_eco_before.rpt

# Setup and slews are repaired with a margin, because the whole top is routed again afterwards. On top_route_10 the
# new route left 206 pins over the slew limit at SS, the worst at 599 ps.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(SLEW_MARGIN) 20
repair_all
# The pins that repair_design left over the limit, sized and buffered on their own nets' loaded wire values
utl::info FLW 939 "eco: [llength [slew_violators]] pins over the slew limit after the repair"
repair_long_wires $::env(SLEW_MARGIN) 0
report_worst {After the long wires' repair}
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
# (run top_route_6), so no routed wire is kept: the stage costs a global and a detailed route of the whole top.
# The likely cause, found later, is this session's extraction: extract_parasitics encodes every wire again, and the
# slew ECO's first form, which kept the wires after one, read 0.7 million violations at a fifth of the router's first
# pass (run top_route_13). flow/pcu/eco_slew.tcl reads an extraction made in a session of its own.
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
source [file join [file dirname [info script]] global_route.tcl]

# The new global route, and slews again on its parasitics. Repaired on the extraction, nets still come out over the
# limit where the new route runs longer than the old one. ECO_SLEW_ROUNDS global routes at most (default 2): after
# each but the last, the pins over the limit on its parasitics get the long wires' repair and the new cells are
# legalized. Only slews are repaired here: after the clock-first global route, this session's parasitics miss the
# clock nets, so its setup and hold figures are not the routed top's (the saved 5_3_eco_grt.odb, read afresh by
# flow/pcu/report_grt.tcl, gives them).
set slew_rounds [expr {[info exists ::env(ECO_SLEW_ROUNDS)] ? $::env(ECO_SLEW_ROUNDS) : 2}]
for {set round 1} {1} {incr round} {
    log_cmd pin_access {*}$access_args
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    set slow [slew_violators]
    utl::info FLW 962 "eco: global route $round, [llength $slow] pins over the slew limit on its parasitics"
    report_worst "After global route $round (clock nets without parasitics)"
    if {$round >= $slew_rounds || [llength $slow] == 0} { break }
    keep_clock_buffers
    set before_round [record_cells]
    repair_long_wires $::env(SLEW_MARGIN) 1
    utl::info FLW 934 "eco: [release_clock_buffers] kept cells released"
    global_connect
    legalize_changed_cells $before_round
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_grt.odb

# ECO_STOP_AFTER_GLOBAL_ROUTE=1 ends the pass here, so that it can be judged at global route; flow/pcu/eco_route.tcl
# then routes it from the saved 5_3_eco_grt.odb
if {[info exists ::env(ECO_STOP_AFTER_GLOBAL_ROUTE)] && $::env(ECO_STOP_AFTER_GLOBAL_ROUTE)} {
    utl::info FLW 963 "eco: stopped after the global route (5_3_eco_grt.odb)"
} else {
    set ::eco_in_session 1
    source [file join [file dirname [info script]] eco_route.tcl]
}
