# clk balance after the tree
# The tree builder balances each clock gate as a sink, without the subtree behind it, so the gated flops came out up
# to 166 ps after the free ones, and the port registers behind gates up to 100 ps after the mean arrival that the port
# budgets count from. Hold repair then ran out of buffers. Here every leaf net is brought up to the latest one by
# buffers in front of its sinks. A tile's sinks are its registers, so its pin counts with the tile's own insertion.

# The tile's mean insertion from its clock pin to its registers at SS, with an 80 ps transition at the pin
# (make clock-tree-tile on the routed tile)
set ::tile_clock_insertion 211.0

# Mean arrival of each leaf net's sinks: net name -> {pins, mean in ps}
proc ::clock_leaf_groups {} {
    set pins [dict create]
    foreach cell [all_registers -clock [get_clocks clk] -edge_triggered] {
        set ref [get_property $cell ref_name]
        if {[string match SDFH* $ref]} {
            set pin [get_pins "[get_full_name $cell]/CLK"]
            set extra 0.0
        } elseif {$ref eq "pcu_tile"} {
            set pin [get_pins "[get_full_name $cell]/clk"]
            set extra $::tile_clock_insertion
        } elseif {$ref eq "fakeregfile_64x64"} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[string match *clk [get_full_name $pin]]} {
                    dict lappend pins [get_full_name [get_nets -of_objects $pin]] [list $pin 0.0]
                }
            }
            continue
        } else {
            continue
        }
        dict lappend pins [get_full_name [get_nets -of_objects $pin]] [list $pin $extra]
    }

    set groups [dict create]
    dict for {net members} $pins {
        set sum 0.0
        set sinks {}
        foreach member $members {
            lassign $member pin extra
            set sum [expr {$sum + [get_property $pin arrival_max_rise] + $extra}]
            lappend sinks $pin
        }
        dict set groups $net [list $sinks [expr {$sum / [llength $members]}]]
    }
    return $groups
}

# Buffers go in front of a leaf net's sinks, at their centre, one a round, until each leaf net lies within 20 ps of
# the target as first measured. Measuring the target again each round let it creep up 5 ps a round.
proc ::sink_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $sinks]
    return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# A leaf net's sinks, split at the median of their longer extent until each part spans at most max_span um. In the
# north band the tree's leaf nets run along the band, and a head buffer that drove 38 flops over 172 um read 128 ps of
# clock transition at TT after routing, against 60 ps (the copy of top_route_5 repaired after global route,
# run top_route_6).
proc ::split_sinks {sinks max_span} {
    set points {}
    foreach pin $sinks {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend points [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] < 2 || max($span_x, $span_y) <= $max_span} {
        return [list $sinks]
    }
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
        [split_sinks [lrange $sorted $half end] $max_span]]
}

# The target is the arrival below which 99% of the flops' leaf nets lie, and at least the latest tile or macro leaf. A
# leaf net of five flops that spanned the corner between the north and east bands arrived 100 ps after the rest, and
# balancing every other leaf up to it took 3,972 buffers instead of 1,752 (run top_route_2). Leaf nets later
# than the target are left as they are and reported.
proc ::balance_target {groups} {
    set entries {}
    set total 0
    set blocks 0.0
    dict for {net group} $groups {
        lassign $group sinks mean
        set pin [lindex $sinks 0]
        if {[string match *CLK [get_full_name $pin]]} {
            lappend entries [list $mean [llength $sinks]]
            incr total [llength $sinks]
        } else {
            set blocks [expr {max($blocks, $mean)}]
        }
    }
    set count 0
    set target 0.0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry mean sinks
        incr count $sinks
        set target $mean
        if {$count >= 0.99 * $total} { break }
    }
    return [expr {max($target, $blocks)}]
}

set_propagated_clock [all_clocks]

# Each tile's clock pin gets a leaf net of its own, driven from a buffer at the pin. One BUFx12f drove four tiles'
# pins 91 um apart, and global route took its net through the north band, 389 um for 103 um of half-perimeter, which
# made those tiles 310 ps late (run top_route_3).
foreach cell [get_cells -filter "ref_name == pcu_tile"] {
    set pin [get_pins [get_full_name $cell]/clk]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] <= 2} { continue }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_tile_pin \
        -net_name clk_tile_pin_net -location [list $x $y]
}
estimate_parasitics -placement

# Clock gates
# The tree builder treats a clock gate as a sink and the balance below puts all the delay that the gated registers
# need between the gate and them, so a gate was clocked about 300 ps before its registers, and its enable's setup
# check lost as much: setup -512.6 ps from u_tile0/out_valid to the enable of u_sout1/gen_entry[9].entry_gate on
# top_route_6, whose gate was clocked at 403.5 ps and the tile's pin at 703.7 ps (run top_route_6). The delay that
# every leaf net below a gate needs goes in front of the gate instead, one buffer a round, as long as each of its
# leaf nets stays at least a buffer's delay and the 20 ps tolerance below the target.

# The clock gate above a leaf net, through the tree's buffers and inverters, or "" if none
proc ::gate_above {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
                break
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Latest mean arrival of the leaf nets below each clock gate: gate -> ps
proc ::gate_leaf_latest {groups} {
    set latest [dict create]
    dict for {net group} $groups {
        lassign $group sinks mean
        set gate [gate_above [lindex $sinks 0]]
        if {$gate eq ""} { continue }
        if {![dict exists $latest $gate] || [dict get $latest $gate] < $mean} {
            dict set latest $gate $mean
        }
    }
    return $latest
}

set gate_cells [dict create]
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    dict set gate_cells [sta::sta_to_db_inst $cell] [get_full_name $cell]
}
set groups [clock_leaf_groups]
set latest [balance_target $groups]
set gate_step 0
set gate_heads [dict create]
for {set round 0} {$round < 16} {incr round} {
    set delayed 0
    dict for {gate leaf_latest} [gate_leaf_latest $groups] {
        if {$latest - $leaf_latest < 50.0} { continue }
        set box [$gate getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        if {[dict exists $gate_heads $gate]} {
            set load [get_pins [dict get $gate_heads $gate]/A]
        } else {
            set load [get_pins [dict get $gate_cells $gate]/CLK]
        }
        insert_buffer -load_pins [list $load] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_gate_delay_$gate_step \
            -net_name clk_gate_delay_net_$gate_step -location $location
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        dict set gate_heads $gate [get_full_name [get_cells -of_objects $driver]]
        incr gate_step
        incr delayed
    }
    estimate_parasitics -placement
    set groups [clock_leaf_groups]
    utl::info FLW 924 [format "clk balance: gate round %d, %d clock gates clocked one buffer later" $round $delayed]
    if {$delayed == 0} { break }
}
utl::info FLW 925 "clk balance: $gate_step buffers in front of [dict size $gate_heads] clock gates"

set groups [clock_leaf_groups]
set latest [balance_target $groups]
set late {}
dict for {net group} $groups {
    if {[lindex $group 1] > $latest + 20.0} { lappend late [format "%s %.1f ps" $net [lindex $group 1]] }
}
utl::info FLW 923 [format "clk balance: target %.1f ps, %d leaf nets later than it by more than 20 ps: %s" $latest \
    [llength $late] [join [lrange $late 0 4] ", "]]
# The first buffer of a leaf net drives its sinks and is strong enough for the sign-off's 60 ps clock transition at TT.
# Each later one goes in front of it. With every buffer a BUFx4 in front of the sinks, the last one drove up to 45
# flops at up to 146 ps at SS (run top_route_3).
set step 0
set heads [dict create]
for {set round 0} {$round < 12} {incr round} {
    set early 0
    dict for {net group} $groups {
        lassign $group sinks mean
        if {$latest - $mean < 20.0} { continue }
        if {[dict exists $heads $net]} {
            set head [dict get $heads $net]
            insert_buffer -load_pins [list [get_pins $head/A]] -buffer_cell BUFx4_ASAP7_75t_L \
                -buffer_name clk_balance_$step -net_name clk_balance_net_$step -location [sink_centre $sinks]
            incr step
        } else {
            # One head for each part of at most 40 um
            foreach part [split_sinks $sinks 40.0] {
                insert_buffer -load_pins $part -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_balance_$step \
                    -net_name clk_balance_net_$step -location [sink_centre $part]
                # insert_buffer appends a number to both names, so the head is found from the sinks' new net
                set leaf [get_nets -of_objects [lindex $part 0]]
                set driver [get_pins -of_objects $leaf -filter "direction == output"]
                dict set heads [get_full_name $leaf] [get_full_name [get_cells -of_objects $driver]]
                incr step
            }
        }
        incr early
    }
    estimate_parasitics -placement
    utl::info FLW 921 [format "clk balance: round %d, %d leaf nets 20 ps or more before %.1f ps" $round $early $latest]
    if {$early == 0} { break }
    set groups [clock_leaf_groups]
}
utl::info FLW 922 "clk balance: $step buffers in front of leaf nets"
