# Detailed placement inside the flow's own steps
# The flow legalizes with the placer's default displacement limit after the clock tree and after repair at global
# route. Tree and repair buffers dropped over a tile must move further than that to reach a row, so each call first
# hands free cells to their bands and then applies the flow's limit. The flow clears DETAIL_PLACEMENT_ARGS after
# placement, so the limit has a variable of its own.
# The bands are taken out of the design while the legalizer runs and put back after it. With them in, the legalizer
# re-placed the west band's whole group after the clock tree: it moved 5,533 cells by 62.5 mm in all (HPWL +5%) and
# packed the issue register's strip into its two ends at 75% of their rows, leaving the rows beside the inner FIFO
# column's middle macros empty. The first detailed route of run top_route_15 stalled in that packing. With the bands
# out, the same legalization moved cells by 2.5 mm in all, none more than 13 um (HPWL +1%, run top_route_17).
source [file join [file dirname [info script]] bands.tcl]

# The bands' groups and regions, saved and taken out of the design: a list of {name boxes members}
proc ::take_bands {} {
    set block [ord::get_db_block]
    set saved {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set boxes {}
        if {$region ne "NULL"} {
            foreach box [$region getBoundaries] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend saved [list [$group getName] $boxes [$group getInsts]]
    }
    foreach group [$block getGroups] {
        set region [$group getRegion]
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    }
    if {[llength [$block getGroups]] > 0 || [llength [$block getRegions]] > 0} {
        utl::error FLW 955 "bands: [llength [$block getGroups]] groups and [llength [$block getRegions]] regions left"
    }
    return $saved
}

# Whether a cell lies wholly inside one of a band's boxes
proc ::inside_band {inst band_boxes} {
    set box [$inst getBBox]
    foreach band_box $band_boxes {
        lassign $band_box x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# The saved bands again, with their members; then each free cell that lies wholly in a band joins it. A cell across a
# band's edge stays free: joined by its centre, as flow/pcu/bands.tcl does before legalization, two buffers of the
# slew repair failed the legalizer's region check (DPL-0008) on top_route_7's repair after global route. A member
# that the legalizer moved out of its band leaves the group for the same reason: on the top of run top_route_15 three
# resized members of the issue register's band and three hold buffers failed that check (DPL-0033).
proc ::put_back_bands {saved} {
    set block [ord::get_db_block]
    set members 0
    set left 0
    set boxes {}
    foreach band $saved {
        lassign $band name band_boxes insts
        set region [odb::dbRegion_create $block $name]
        foreach box $band_boxes { odb::dbBox_create $region {*}$box }
        set group [odb::dbGroup_create $region $name]
        foreach inst $insts {
            if {[inside_band $inst $band_boxes]} {
                $group addInst $inst
                incr members
            } else {
                incr left
            }
        }
        foreach box $band_boxes { lappend boxes [list $group {*}$box] }
    }
    set joined 0
    set across 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
        set box [$inst getBBox]
        foreach band $boxes {
            lassign $band group x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} { continue }
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                $group addInst $inst
                incr joined
            } else {
                incr across
            }
            break
        }
    }
    utl::info FLW 956 "bands: [llength $saved] bands put back with $members members, $left members moved out of their\
        band stay free; $joined free cells joined the band they lie in, $across lie across a band's edge and stay free"
}


# Cells whose orientation does not match their row's: R0 and MY cells belong in R0 rows, MX and R180 cells in MX
# rows; any other sits with its VSS pin on the row's VDD rail. The incremental legalization after the repair leaves
# a new buffer where the resizer put it when that spot is already legal, in the resizer's R0 even in an MX row: on
# the copy of top_route_5 repaired after global route, 200 such buffers shorted VDD to VSS in the sign-off's LVS
# and were cut off from both supplies in its grid check (run top_route_7).
proc ::row_orientation_misses {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set misses {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} { continue }
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            utl::error FLW 950 "[$inst getName] stands on no row"
        }
        foreach row [dict get $rows [$box yMin]] {
            lassign $row x0 x1 orient
            if {[$box xMin] < $x0 || [$box xMax] > $x1} { continue }
            set fits [expr {$orient eq "MX" ? {MX R180} : {R0 MY}}]
            if {[$inst getOrient] ni $fits} {
                lappend misses [list $inst $orient]
            }
            break
        }
    }
    return $misses
}

proc ::match_row_orientations {} {
    set flipped 0
    foreach miss [row_orientation_misses] {
        lassign $miss inst row_orient
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set mirrored [expr {[$inst getOrient] in {MY R180}}]
        if {$row_orient eq "MX"} {
            $inst setOrient [expr {$mirrored ? "R180" : "MX"}]
        } else {
            $inst setOrient [expr {$mirrored ? "MY" : "R0"}]
        }
        $inst setLocation $x $y
        incr flipped
    }
    set left [llength [row_orientation_misses]]
    if {$left > 0} {
        utl::error FLW 951 "$left cells still stand in a row of the other orientation"
    }
    return $flipped
}

if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        ::join_bands
        set bands [take_bands]
        set limit $::env(TOP_MAX_DISPLACEMENT)
        ::flow_detailed_placement -max_displacement [list $limit $limit] {*}$args
        put_back_bands $bands
        utl::info FLW 993 "legalization: [match_row_orientations] cells turned to their row's orientation"
    }
}
