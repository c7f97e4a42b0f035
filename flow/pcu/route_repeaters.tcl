# Repeaters on the routed path of a net
# The repairs plan buffers on a Steiner tree straight over the tiles, while the router takes many long nets round them
# on M2 and M3 or over the rows on M7. On top_route_12 the 101 nets that kept a pin over the transition limit ran 144
# to 428 um of wire each (net6190: 163 um of M2 and M3 for 88 um of half-perimeter). So the buffer goes on the net's
# own routed path, at a spot where a cell can stand, where the delays of the two parts are nearest.

# Routed wire of a net as a graph: nodes "layer x y" (database units), edges {node node length_um layer}
proc ::route_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set vias {}
    set layer ""
    set last ""
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} { break }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                lappend segments [list $layer {*}$last {*}$point]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set below $layer
            set layer [[$decoder getLayer] getName]
            if {$last ne ""} {
                lappend vias [list $below $layer {*}$last]
            }
        } elseif {$op == $odb::dbWireDecoder_VWIRE} {
            utl::error FLW 970 "route repeaters: net [$net getName] has a virtual wire"
        }
    }
    # Every end of a segment and every via is a node; a segment is cut at each node of its layer that lies on it
    set points [dict create]
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        dict set points "$layer $x0 $y0" 1
        dict set points "$layer $x1 $y1" 1
    }
    foreach via $vias {
        lassign $via below above x y
        dict set points "$below $x $y" 1
        dict set points "$above $x $y" 1
    }
    set by_layer [dict create]
    foreach point [dict keys $points] {
        dict lappend by_layer [lindex $point 0] $point
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set edges {}
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set on {}
        foreach point [dict get $by_layer $layer] {
            lassign $point unused x y
            if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                lappend on [list [expr {abs($y - $y0)}] $point]
            } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
                lappend on [list [expr {abs($x - $x0)}] $point]
            }
        }
        set on [lsort -integer -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            lassign [lindex $on [expr {$i - 1}]] d0 p0
            lassign [lindex $on $i] d1 p1
            if {$d1 > $d0} {
                lappend edges [list $p0 $p1 [expr {($d1 - $d0) / double($dbu)}] $layer]
            }
        }
    }
    foreach via $vias {
        lassign $via below above x y
        lappend edges [list "$below $x $y" "$above $x $y" 0.0 $above]
    }
    # The router also joins wires through a cell's pin: the nodes inside one pin's box are joined
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set inside {}
        foreach point [dict keys $points] {
            lassign $point layer x y
            if {$layer in {M1 M2} && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend inside $point
            }
        }
        for {set i 1} {$i < [llength $inside]} {incr i} {
            lappend edges [list [lindex $inside 0] [lindex $inside $i] 0.0 M1]
        }
    }
    return [list [dict keys $points] $edges]
}

# The node nearest to a pin: inside the pin's box if one is, else the nearest by distance
proc ::pin_node {nodes iterm} {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach node $nodes {
        lassign $node layer x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set distance [expr {-1.0 / (1 + abs($x - $cx) + abs($y - $cy))}]
        } else {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        }
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Boxes where no cell of the top can stand: the tiles and macros with a margin, in database units
proc ::blocked_boxes {margin_um} {
    set block [ord::get_db_block]
    set margin [expr {int($margin_um * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc ::spot_is_free {x y blocked core} {
    lassign $core cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} { return 0 }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Edges from the tree's root to a node: {from to length_um layer}
proc ::path_to {parent node} {
    set path {}
    while {[dict get $parent $node] ne {}} {
        lassign [dict get $parent $node] up length layer
        set path [linsert $path 0 [list $up $node $length $layer]]
        set node $up
    }
    return $path
}

# The plan for one net: a list of {x_um y_um load_iterms estimated_before estimated_after} for the given slow loads.
# Each path's resistance and capacitance come from the layers' values (est::layer_resistance, est::layer_capacitance,
# per metre), the loads' pin capacitance is left out of the split's choice but the buffer's is counted upstream.
proc ::plan_route_repeaters {net slow_iterms blocked core layer_rc buffer_input_f} {
    set graph [route_graph $net]
    if {$graph eq {}} { return {} }
    lassign $graph nodes edges
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set adjacent [dict create]
    foreach edge $edges {
        lassign $edge a b length layer
        dict lappend adjacent $a [list $b $length $layer]
        dict lappend adjacent $b [list $a $length $layer]
    }
    # Breadth-first tree from the driver's node
    set root [pin_node $nodes $driver]
    set parent [dict create $root {}]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue node]
        foreach next [dict get $adjacent $node] {
            lassign $next other length layer
            if {[dict exists $parent $other]} { continue }
            dict set parent $other [list $node $length $layer]
            lappend queue $other
        }
    }
    # Each load's node, and the path (list of edges from the driver) to it
    set load_node [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set node [pin_node $nodes $iterm]
        if {![dict exists $parent $node]} {
            utl::warn FLW 971 "route repeaters: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not\
                reached by the wire of [$net getName]"
            return {}
        }
        dict set load_node $iterm $node
    }
    # Edges that an earlier split's path uses may not take another split, so that no buffer drives another's loads
    set shared [dict create]
    set plan {}
    foreach iterm $slow_iterms {
        set path [path_to $parent [dict get $load_node $iterm]]
        set covered 0
        foreach edge $path {
            if {[dict exists $shared [lrange $edge 0 1]] && [dict get $shared [lrange $edge 0 1]] eq "split"} {
                set covered 1
            }
        }
        if {$covered} { continue }
        # Resistance and capacitance of the whole path, and candidate spots every micron along it
        set total_r 0.0
        set total_c 0.0
        foreach edge $path {
            lassign $edge a b length layer
            lassign [dict get $layer_rc $layer] r c
            set total_r [expr {$total_r + $r * $length * 1e-6}]
            set total_c [expr {$total_c + $c * $length * 1e-6}]
        }
        set before [expr {$total_r * $total_c / 2}]
        set best ""
        set best_cost inf
        set up_r 0.0
        set up_c 0.0
        set index 0
        foreach edge $path {
            lassign $edge a b length layer
            lassign [dict get $layer_rc $layer] r c
            lassign $a unused ax ay
            lassign $b unused bx by
            set steps [expr {max(1, int($length))}]
            set free_edge [expr {![dict exists $shared [list $a $b]]}]
            for {set s 1} {$s <= $steps} {incr s} {
                set f [expr {double($s) / $steps}]
                set x [expr {round($ax + ($bx - $ax) * $f)}]
                set y [expr {round($ay + ($by - $ay) * $f)}]
                set r1 [expr {$up_r + $r * $length * $f * 1e-6}]
                set c1 [expr {$up_c + $c * $length * $f * 1e-6}]
                set r2 [expr {$total_r - $r1}]
                set c2 [expr {$total_c - $c1}]
                set cost [expr {max($r1 * ($c1 / 2 + $buffer_input_f), $r2 * $c2 / 2)}]
                if {$free_edge && $cost < $best_cost && [spot_is_free $x $y $blocked $core]} {
                    set best [list $x $y $index $f]
                    set best_cost $cost
                }
            }
            set up_r [expr {$up_r + $r * $length * 1e-6}]
            set up_c [expr {$up_c + $c * $length * 1e-6}]
            incr index
        }
        if {$best eq ""} {
            utl::warn FLW 972 "route repeaters: no free spot on the path of [$net getName] to\
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            continue
        }
        lassign $best x y index f
        # The loads beyond the split: those whose path runs through the split's edge
        set split_edge [lrange [lindex $path $index] 0 1]
        set loads {}
        dict for {other node} $load_node {
            foreach edge [path_to $parent $node] {
                if {[lrange $edge 0 1] eq $split_edge} {
                    lappend loads $other
                    break
                }
            }
        }
        for {set i 0} {$i < $index} {incr i} {
            dict set shared [lrange [lindex $path $i] 0 1] upstream
        }
        dict set shared $split_edge split
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend plan [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads $before $best_cost]
    }
    return $plan
}
