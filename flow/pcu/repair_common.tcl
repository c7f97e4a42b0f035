# Set-up shared by the repair after global route and the ECO on the routed top

# The top's functional constraints with the tree's clock arrivals and the sign-off's transition limit, without a
# fanout limit (flow/pcu/constraints.tcl); and the kit's hold delay cells, which the platform's *xp* rule bars
proc ::repair_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set_max_transition 320 [current_design]
}

proc ::repair_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# The clock trees' buffers and inverters stay as built: a resized one changes the balance, and with every unchanged
# cell locked a larger one found no free site in the east band (DPL-0017 on the fourth routed top). The clock gates
# stay open to the repair, since the resizer cannot buffer a net that reaches a pin of an untouchable cell (RSZ-3006).
set ::kept_clock_buffers {}
proc ::keep_clock_buffers {} {
    set buffer_like [dict create]
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            dict set buffer_like [get_property $cell name] 1
        }
    }
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $buffer_like [[$inst getMaster] getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::kept_clock_buffers $inst
                incr kept
                break
            }
        }
    }
    return $kept
}

# The kept buffers are released once the repair is done. The flag is saved with the database, and global_connect
# leaves an untouchable cell's supply pins alone: on the copy of top_route_5 repaired after global route the 2,478
# kept buffers reached the sign-off with their 4,956 supply pins on no net (run top_route_6).
proc ::release_clock_buffers {} {
    foreach inst $::kept_clock_buffers {
        $inst setDoNotTouch 0
    }
    set released [llength $::kept_clock_buffers]
    set ::kept_clock_buffers {}
    return $released
}

proc ::report_worst {title} {
    puts "\n=== $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Slews and loads, then setup, then hold with at most 10% more cells, then slews and loads again: on the copy of
# top_route_5 repaired after global route, hold cells (HB4xp67) drove nets of up to 84 um to their loads, and the
# routed top read 3 load pins over the limit and slews up to 714 ps at their outputs (run top_route_6)
proc ::repair_all {} {
    repair_design_helper
    repair_timing_helper -setup
    repair_timing_helper -hold -max_buffer_percent 10
    repair_design_helper
}

# Each cell's place and master before a repair: name -> {location master}
proc ::record_cells {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $before
}

# Registers and clock gates keep their width: with every unchanged cell locked, a flop of the east band that the
# repair had made wider found no site (DPL-0017 on the fourth routed top). A change of threshold voltage keeps the
# width and stays. They cannot be kept out of the repair as untouchable cells, since the resizer then cannot buffer
# a net that reaches them (RSZ-3006).
proc ::restore_register_widths {before} {
    set reverted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { continue }
        set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 1]]
        set master [$inst getMaster]
        if {$master eq $old_master || [$master getWidth] == [$old_master getWidth]} { continue }
        set kind [$master getName]
        if {![string match {SDF*} $kind] && ![string match {ICG*} $kind] && ![string match {D*L*x*} $kind]} {
            continue
        }
        $inst swapMaster $old_master
        incr reverted
    }
    return $reverted
}

# Only new cells and cells of a new width move: every other cell is locked while they are legalized, then the
# cells are turned to their rows' orientation. The bands' groups and regions are taken out of the design while the
# legalizer runs, and put back after it, with each new cell that then lies in a band joining it.
# - With the new cells joined to the bands' groups first (flow/pcu/legalize.tcl), incremental legalization after the
#   repair after global route of top_route_7 displaced cells by 927 mm in all (HPWL +40%): after the slew repair
#   alone it moved 19,178 cells that the repair had not touched, rebuilding the south and east bands, and with the
#   unchanged cells locked it stopped with DPL-0017 on a locked flop.
# - Left out of the groups, with the unchanged cells locked, each new cell that lay in a band had to leave it, since
#   the legalizer keeps a region's rows for its group's members. After the slew repair alone that cost little
#   (HPWL +0.4%), but after the whole repair, whose hold buffers stand beside the flops in the bands, it displaced
#   4,614 cells by 196 mm in all (HPWL +19%, run top_route_7).
# - With the bands out of the design while the legalizer runs, the same legalization after the whole repair moved
#   4,684 cells by 4.1 mm in all, none more than 6.9 um (HPWL +0.3%), and check_placement passed
#   (run top_route_8).
proc ::legalize_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { continue }
        lassign [dict get $before $name] location old_name
        set old_width [[[ord::get_db] findMaster $old_name] getWidth]
        if {$location ne [$inst getLocation] || $old_width != [[$inst getMaster] getWidth]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::info FLW 952 "legalization: [llength $locked] unchanged cells locked"
    if {[info commands ::flow_detailed_placement] eq ""} {
        utl::error FLW 954 "legalization: flow/pcu/legalize.tcl is not loaded"
    }
    set bands [take_bands]
    set limit $::env(TOP_MAX_DISPLACEMENT)
    ::flow_detailed_placement -max_displacement [list $limit $limit] {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    put_back_bands $bands
    utl::info FLW 953 "legalization: [match_row_orientations] cells turned to their row's orientation"
    check_placement -verbose
}

# Pins over the transition limit on the parasitics loaded now, as report_check_types lists them
proc ::slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 957 "slew violators: line not understood: $line"
        }
    }
    return [lsort -unique $pins]
}

# Half-perimeter of a net's pins, in m
proc ::half_perimeter {db_net} {
    set xs {}
    set ys {}
    foreach term [$db_net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach term [$db_net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($width + $height) / double($dbu) * 1e-6}]
}

# Slews that repair_design cannot see
# repair_design finds the pins over the limit on the loaded parasitics (the extraction, or the global route), but it
# sizes drivers and plans buffers on its own Steiner tree of each net, with the M6 and M7 wire of
# flow/pcu/layer_rc.tcl. The router takes a long net round the tiles on M2 to M5, at 1.5 to 3 times that length and
# resistance, so the resizer's model puts the net under the limit and it changes nothing: on top_route_10's routed
# top one net read 589 ps extracted and 130 ps in its model, and each ECO pass ended with 118 to 152 pins over the
# limit (run top_route_11). Here:
# - a logic driver whose own output is over the limit is sized to its actual load (rsz::resize_to_target_slew);
#   registers and clock gates keep their width (restore_register_widths), and kept clock buffers are untouchable;
# - each net with a pin over the limit is repaired on its own, with the wire model scaled to the net's loaded
#   resistance and capacitance over its half-perimeter (rsz::repair_net_cmd, the per-net entry of repair_design).
# Both entries are the resizer's own procedures and are not documented commands. On top_route_10's routed top with
# the global route's parasitics, a probe of the second step took the pins over the limit from 698 to 464, and with
# the resistance-aware global route of flow/pcu/global_route.tcl to 187 (run top_route_11).
proc ::repair_long_wires {slew_margin after_global_route} {
    set scene [sta::cmd_scene]
    set resistance [est::wire_signal_resistance $scene]
    set capacitance [est::wire_signal_capacitance $scene]
    set max_length [rsz::find_max_wire_length]

    set resized 0
    set nets [dict create]
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            # A port of the top
            set port [get_ports -quiet $pin_name]
            if {$port eq ""} { utl::error FLW 958 "long wires: no pin or port $pin_name" }
            set net [sta::sta_to_db_net [get_nets -of_objects $port]]
        } else {
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            set net [$iterm getNet]
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {!$after_global_route && [$iterm isOutputSignal] && ![$master isBlock] && ![$master isSequential]
                && ![$inst isDoNotTouch] && ![string match ICG* [$master getName]]} {
                set old [$master getName]
                rsz::resize_to_target_slew $pin
                if {[[$inst getMaster] getName] ne $old} { incr resized }
            }
        }
        if {$net ne "NULL"} { dict set nets [$net getName] 1 }
    }

    # Each net's wire values, scaled to its loaded capacitance and to the resistance of its global route
    # The capacitance comes from the loaded parasitics. The resistance does not: rsz::sum_parasitic_network_resist read
    # 0 on the global route's parasitics of top_route_12's nets (a BUFx16f driving four tile inputs over 143 um of
    # half-perimeter at 806 ps), so that form scaled the capacitance alone and kept the M6/M7 resistance, a third to a
    # quarter of M2's and M3's. The resistance is summed over the net's route guides instead, each guide's length along
    # its layer at that layer's resistance; a net without guides takes the capacitance's scale times 2.5, the mean of
    # M2 to M5 over M6 and M7.
    set layer_resistance [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1} {
            dict set layer_resistance [$layer getName] [est::layer_resistance $layer $scene]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set from_guides 0
    set plans {}
    foreach name [dict keys $nets] {
        set net [get_nets -quiet $name]
        if {$net eq ""} { continue }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} { continue }
        set length [half_perimeter $db_net]
        if {$length <= 0} { continue }
        set c_scale [expr {max(1.0, [sta::Net_wire_capacitance $net $scene max] / ($capacitance * $length))}]
        set guide_resistance 0.0
        foreach guide [$db_net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
            set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dy] : [$box dx]}]
            # A guide's box spans its gcells; its wire runs along the layer, less one gcell
            set run [expr {max(0, $along - $across) / double($dbu) * 1e-6}]
            set guide_resistance [expr {$guide_resistance + $run * [dict get $layer_resistance [$layer getName]]}]
        }
        if {$guide_resistance > 0} {
            set r_scale [expr {max(1.0, $guide_resistance / ($resistance * $length))}]
            incr from_guides
        } else {
            set r_scale [expr {2.5 * $c_scale}]
        }
        lappend plans [list $name $r_scale $c_scale]
    }

    # After a global route, the estimator would route each changed net again through the global router's incremental
    # mode, which the clock-first route leaves unusable: the first form of this step stopped in it with a
    # segmentation fault (grt::GlobalRouter::addDirtyNet, from repairNet). The nets are therefore repaired on the
    # placement estimate, each net estimated again with its own scaled wire values (est::estimate_parasitic_net, not
    # a documented command); the next global route routes them again. Without that new estimate the second form found
    # 1 violation in the 141 nets. The drivers' sizing needs the loaded parasitics, so it runs on the extraction only.
    if {$after_global_route} {
        estimate_parasitics -placement
    }
    set repaired 0
    foreach plan $plans {
        lassign $plan name r_scale c_scale
        set_wire_rc -signal -resistance [expr {$resistance * 1e-9 * $r_scale}] \
            -capacitance [expr {$capacitance * 1e9 * $c_scale}]
        set net [get_nets $name]
        if {$after_global_route} {
            est::estimate_parasitic_net $net
        }
        rsz::repair_net_cmd $net $max_length $slew_margin 0
        incr repaired
    }
    # The estimate of every other step again (resistance in kohm/um and capacitance in fF/um, the kit's units)
    set_wire_rc -signal -resistance [expr {$resistance * 1e-9}] -capacitance [expr {$capacitance * 1e9}]
    utl::info FLW 959 "long wires: $resized drivers sized to their load, $repaired nets repaired with their own wire model\
        ($from_guides with the resistance of their route guides)"
    return [list $resized $repaired]
}

# The signal nets that a detailed router's report (detailed_route -output_drc) names as the sources of its
# violations; it fails when a name is not found, and when no signal net is named unless allow_clean is set
proc ::router_report_nets {report_file {allow_clean 0}} {
    set block [ord::get_db_block]
    set nets [dict create]
    set report [open $report_file]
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
                utl::error FLW 965 "router report: net $name of $report_file not found"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
            dict set nets $name $net
        }
    }
    close $report
    if {[dict size $nets] == 0 && !$allow_clean} {
        utl::error FLW 966 "router report: no signal net in $report_file"
    }
    return [dict values $nets]
}
