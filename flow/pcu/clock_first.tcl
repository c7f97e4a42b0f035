# Clock nets first
# The spine between the tile rows is full on M4 and M6, and the global router gave its tracks to the issue word and
# the configuration bus: on top_route_7 the leaf net that feeds the clock pins of tiles 0, 1, 6 and 7 ran 378 um
# over the north band for 100 um of half-perimeter, and those tiles were clocked about 150 ps after tiles 2 to 5 at
# SS with the global route's parasitics, as in the routed top, while the tree's own estimate had all eight within
# 13 ps. Each global route therefore first routes the clock nets alone, then routes the other nets with the clock
# nets left out (the global router leaves special nets alone), and then gives the clock nets back their own routes
# as guides for the detailed router. On top_route_7's tree the tiles' clock pins then lay within 9 ps of each other at
# SS with the global route's parasitics, and one clock net of more than 20 um ran over 1.6 times its half-perimeter
# (11 before, run top_route_9).
# CLOCK_FIRST_RESERVE is a share of a layer's tracks that each long run of an upper tree net keeps from the other
# nets. It is 0: with 10% kept on every clock net's runs the global route still overflowed after 25 rounds, and with
# 10% on the upper tree's runs alone it still overflowed after its 30th (GRT-0116, run top_route_9).
set ::clock_first_reserve [expr {[info exists ::env(CLOCK_FIRST_RESERVE)] ? $::env(CLOCK_FIRST_RESERVE) : 0}]

proc ::route_clock_nets_first {args} {
    set block [ord::get_db_block]
    set clocks {}
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        if {[$net getSigType] eq "CLOCK"} { lappend clocks $net } else { lappend others $net }
    }
    # The global router leaves special nets alone
    foreach net $others { $net setSpecial }
    set start [clock seconds]
    ::flow_global_route {*}$args
    foreach net $others { $net clearSpecial }
    set guides {}
    set reserved 0
    set dbu [$block getDbUnitsPerMicron]
    foreach net $clocks {
        # Only the upper tree keeps tracks: a net that clocks no register or clock gate (sequential cells)
        set upper 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set upper 0
                break
            }
        }
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            lappend guides [list $net $layer [$guide getViaLayer] [list $x0 $y0 $x1 $y1] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
            # A run along the layer's direction, longer than two cells of the routing grid, keeps its share
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set along [expr {$x1 - $x0}]
                set across [expr {$y1 - $y0}]
            } else {
                set along [expr {$y1 - $y0}]
                set across [expr {$x1 - $x0}]
            }
            if {!$upper || $along <= 2 * $across || $::clock_first_reserve <= 0} { continue }
            set_global_routing_region_adjustment [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] -layer [$layer getName] \
                -adjustment $::clock_first_reserve
            incr reserved
        }
    }
    utl::info FLW 960 "clock first: [llength $clocks] clock nets routed in [expr {[clock seconds] - $start}] s,\
        [llength $guides] guides, $reserved runs keep [expr {100 * $::clock_first_reserve}]% of their tracks"
    foreach net $clocks { $net setSpecial }
    ::flow_global_route {*}$args
    foreach net $clocks {
        $net clearSpecial
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
    foreach entry $guides {
        lassign $entry net layer via_layer box congested to_term jumper
        set rect [odb::Rect]
        $rect init {*}$box
        set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
        if {$to_term} { $guide setIsConnectedToTerm 1 }
        if {$jumper} { $guide setIsJumper 1 }
    }
    utl::info FLW 961 "clock first: the clock nets' [llength $guides] guides put back"
}

# Every whole global route of the top routes the clock nets first; an incremental one routes as the flow does
if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            return [::flow_global_route {*}$args]
        }
        ::route_clock_nets_first {*}$args
    }
}
