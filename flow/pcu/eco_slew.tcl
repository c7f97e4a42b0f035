# Slew ECO on the routed top
# Every other net keeps its wires up to the global route (flow/pcu/eco_route.tcl may take them out before the detailed
# route, ECO_REROUTE_ALL). ECO_SPEF is the input's extraction. ECO_SLEW_TARGET (ps, default 275) selects the
# pins. The nets of ECO_DRC_REPORT, a router report, are routed again too. ECO_STOP_AFTER_GLOBAL_ROUTE=1 stops after
# the global route, for flow/pcu/eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set eco_output $::env(ECO_OUTPUT)
remove_fillers
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
source [file join [file dirname [info script]] route_repeaters.tcl]
repair_constraints
repair_cells

# Each signal net's pins: name -> sorted list of instance/pin and port names
proc ::record_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The global route's capacities as flow/pcu/global_route.tcl sets them (the routing layers are the database's)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
set_routing_layers -clock M4-M7

# The global router follows the edits from here, so that only the nets that they change are routed again
log_cmd global_route -start_incremental

# Parasitics of the routed top, extracted by flow/pcu/extract.tcl in a session of its own
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
report_worst {Before the slew ECO}

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 275}]
set limit_count [llength [slew_violators]]
set_max_transition $target [current_design]
set slow [slew_violators]
set_max_transition 320 [current_design]
utl::info FLW 973 "slew eco: [llength $slow] pins over $target ps, $limit_count over the 320 ps limit"

# The slow input pins, grouped by net, slowest first; an output pin over the limit is a driver's load, which a
# buffer beyond it also cuts
set by_net [dict create]
foreach name $slow {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::error FLW 974 "slew eco: $name is not a pin of a cell"
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {[$iterm isOutputSignal]} {
        utl::warn FLW 975 "slew eco: $name is an output; its net's loads are not over the target"
        continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        utl::warn FLW 976 "slew eco: $name is on clock net [$net getName], left to the tree"
        continue
    }
    dict lappend by_net [$net getName] [list [get_property $pin slew_max] $iterm $pin]
}

set layer_rc [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1} {
        dict set layer_rc [$layer getName] \
            [list [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene]]
    }
}
set buffer_cell BUFx12f_ASAP7_75t_R
# The liberty's capacitance unit is the femtofarad
set buffer_input [expr {[get_property [lindex [get_lib_pins */$buffer_cell/A] 0] capacitance] * 1e-15}]
if {$buffer_input <= 0 || $buffer_input > 1e-14} {
    utl::error FLW 982 "slew eco: input capacitance of $buffer_cell read as $buffer_input F"
}
set blocked [blocked_boxes 1.0]
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

set before [record_cells]
set pins_before [record_net_pins]
set touched [dict create]
set added 0
set unplanned {}
dict for {name items} $by_net {
    set net [$block findNet $name]
    set iterms {}
    foreach item [lsort -real -decreasing -index 0 $items] { lappend iterms [lindex $item 1] }
    set plan [plan_route_repeaters $net $iterms $blocked $core $layer_rc $buffer_input]
    if {[llength $plan] == 0} {
        lappend unplanned $net
        continue
    }
    # The net's pins as the timer names them
    set sta_pin [dict create]
    foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $items 0 2]]] {
        dict set sta_pin [lindex [sta::sta_to_db_pin $pin] 0] $pin
    }
    foreach step $plan {
        lassign $step x y loads rc_before rc_after
        set pins {}
        foreach load $loads { lappend pins [dict get $sta_pin $load] }
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name route_repeater -net_name route_repeater_net
        incr added
        utl::info FLW 977 [format "slew eco: %s, buffer at (%.1f, %.1f) for %d loads, path RC %.1f -> %.1f ps" \
            $name $x $y [llength $loads] [expr {$rc_before * 1e12}] [expr {$rc_after * 1e12}]]
    }
    dict set touched $name 1
}
utl::info FLW 978 "slew eco: $added buffers on [dict size $touched] nets"

# Drivers of nets with no free spot on their path
# Such a net runs over tiles or macros from its driver to its slow load, so only a stronger driver shortens the edge.
# A buffer that drives one is resized to the strongest buffer in place, and the legalization below moves it if the
# wider cell overlaps.
set strongest BUFx24_ASAP7_75t_R
set resized 0
foreach net $unplanned {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || $master eq $strongest} { continue }
        replace_cell [get_cells [$inst getName]] $strongest
        dict set touched [$net getName] 1
        incr resized
        utl::info FLW 991 "slew eco: [$inst getName] ($master) on [$net getName] resized to $strongest"
    }
}

# ECO_SETUP_REPAIR=1 also repairs setup, with ECO_SETUP_MARGIN ps of margin (default 20): the changed nets are timed
# on the placement estimate, shorter than their routes, and every other net on its extraction. Buffer removal and
# pin swapping stay off, since each changes the pins of a net whose cells keep their place and master.
set setup_repair [expr {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)}]
if {$added + $resized == 0 && !$setup_repair} {
    utl::error FLW 979 "slew eco: no buffer planned or resized"
}
if {$setup_repair} {
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} { continue }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction != internal"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
                est::estimate_parasitic_net $net
            }
        }
    }
    report_worst {Before the setup repair, changed nets on the placement estimate}
    utl::info FLW 931 "eco: [keep_clock_buffers] clock tree buffers and inverters kept as they are"
    set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
    set ::env(SKIP_BUFFER_REMOVAL) 1
    set ::env(SKIP_PIN_SWAP) 1
    repair_timing_helper -setup
    utl::info FLW 934 "eco: [release_clock_buffers] kept cells released"
    utl::info FLW 933 "eco: [restore_register_widths $before] registers and clock gates back to their width"
}

# Hold after the new buffers. A sharper edge at a tile's input raises the tile's hold time there, and the wire's delay
# is gone: the first form of this stage on top_route_12 left scan_in[13] to u_tile6/scan_in[1] at -20.1 ps at FF.
# The changed nets get the placement estimate, shorter than their routes, so the repair sees them early.
# ECO_HOLD_MARGIN is in ps (default 5).
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction != internal"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net $net
        }
    }
}
report_worst {After the new buffers, changed nets on the placement estimate}
utl::info FLW 931 "eco: [keep_clock_buffers] clock tree buffers and inverters kept as they are"
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing_helper -hold -max_buffer_percent 1
utl::info FLW 934 "eco: [release_clock_buffers] kept cells released"
report_worst {After the hold repair}

# Long clock leaf nets split in two
# ECO_CLOCK_SPLIT is a half-perimeter in um (0 for none). A clock net from a buffer to 16 registers or more over a
# longer span gets a copy of its buffer, at the centre of the half of its registers that lies farther from the
# buffer, and that half moves to the copy. Its other loads stay. On top_route_18 a BUFx24 drove 43 north pass-through
# registers over 126 um of the north band, and three of them saw 62.4 ps of clock slew at TT against the sign-off's
# 60 ps. The split comes after the hold repair, which stopped with EST-0104 on the edited nets when it came first.
set split_length [expr {[info exists ::env(ECO_CLOCK_SPLIT)] ? $::env(ECO_CLOCK_SPLIT) : 0}]
set split_nets {}
if {$split_length > 0} {
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 16} { continue }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
        if {[half_perimeter $net] * 1e6 <= $split_length} { continue }

        # The registers in two halves along the net's longer side
        set points {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set halves [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
        lassign [$buffer getLocation] buffer_x buffer_y
        set far ""
        set far_distance -1
        foreach group $halves {
            set cx [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]]}]
            set cy [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]]}]
            set distance [expr {abs($cx - $buffer_x) + abs($cy - $buffer_y)}]
            if {$distance > $far_distance} {
                set far_distance $distance
                set far [list $group $cx $cy]
            }
        }
        lassign $far group cx cy

        # The copy, on the buffer's input net, drives the far half
        set input ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split"]
        $copy_net setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $copy_net
            }
        }
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$cx - [[$buffer getMaster] getWidth] / 2}] $cy
        $copy setPlacementStatus PLACED
        lappend split_nets $net $copy_net $input
        utl::info FLW 996 [format "slew eco: %s split, %d of its %d registers moved to %s at (%.1f, %.1f)" \
            [$net getName] [llength $group] [llength $sinks] [$copy getName] [expr {$cx / double($dbu)}] \
            [expr {$cy / double($dbu)}]]
    }
    # The split nets lose their wires, since they are routed again
    foreach net $split_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
    utl::info FLW 997 "slew eco: [expr {[llength $split_nets] / 3}] clock nets split"
    report_worst {After the clock nets are split, split nets on the placement estimate}
}

set_max_transition $target [current_design]
utl::info FLW 981 "slew eco: [llength [slew_violators]] pins over $target ps with the changed nets on the placement estimate"
set_max_transition 320 [current_design]

legalize_changed_cells $before
global_connect

# Nets whose pins were added or moved lose their wires: every net of a new, moved or resized cell
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
# and every net whose pins differ from before the edits (a new net, or one that a repair rewired)
set rewired 0
dict for {name pins} [record_net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} { continue }
    if {![dict exists $touched $name]} { incr rewired }
    dict set touched $name 1
}
utl::info FLW 994 "slew eco: $rewired more nets with new or changed pins"
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
    foreach net [router_report_nets $::env(ECO_DRC_REPORT) 1] {
        dict set touched [$net getName] 1
    }
}
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 980 "slew eco: the wires of $unrouted nets taken out, [dict size $touched] nets to route again"

# The global route's parasitics are not read in this session: after its incremental route the timer lost the clock
# nets' parasitics (setup +98.2 ps, hold -131.2 ps on top_route_12's copy). flow/pcu/report_slew_eco.tcl judges the
# saved global route in a session of its own.
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_grt.odb

if {[info exists ::env(ECO_STOP_AFTER_GLOBAL_ROUTE)] && $::env(ECO_STOP_AFTER_GLOBAL_ROUTE)} {
    utl::info FLW 963 "eco: stopped after the global route (5_3_eco_grt.odb)"
} else {
    set ::eco_in_session 1
    set ::eco_drc_report 5_3_slew_drc.rpt
    source [file join [file dirname [info script]] eco_route.tcl]
}
