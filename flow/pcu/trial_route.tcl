# Trial global route of the placed top, and the M6 demand over the tile rows
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report $::env(REPORTS_DIR)/5_1_trial_grt_congestion.rpt
global_route -congestion_iterations 10 -congestion_report_file $report -allow_congestion -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_trial_grt.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set track_pitch 0.064
# set_global_routing_layer_adjustment in FASTROUTE_TCL takes this share of every layer away
set adjustment 0.25

# Tile rows, from the placed tiles
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcu_tile"} { continue }
    set box [$inst getBBox]
    set row [expr {[$inst getOrient] eq "MX" ? 1 : 0}]
    dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# M6 guides of every signal net
set m6_guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    foreach guide [$net getGuides] {
        if {[$guide getLayer] eq $m6} {
            set box [$guide getBox]
            lappend m6_guides [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $m6_guides]} { error "global route left no M6 guides" }

# Supply shapes on M6, the via stacks into the tiles among them
set m6_supply {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                if {$m6 in [list [$via getBottomLayer] [$via getTopLayer]]} {
                    lappend m6_supply [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            } elseif {[$shape getTechLayer] eq $m6} {
                lappend m6_supply [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

# Demand and tracks on vertical cuts through each row: the middle of every tile and of every channel
puts "\nM6 across the tile rows (tracks at $track_pitch um, $adjustment taken by the router's adjustment)"
puts [format "%-4s %9s %7s %8s %7s %7s %6s" row cut_um tracks supply usable demand share]
dict for {row tiles} $rows {
    set tiles [lsort -integer -index 0 $tiles]
    lassign [lindex $tiles 0] - y0 - y1
    set cuts {}
    foreach tile $tiles {
        lassign $tile x0 - x1
        lappend cuts [expr {($x0 + $x1) / 2}]
    }
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        lappend cuts [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    }
    # A via stack anywhere along the row takes its M6 tracks from wires that cross the whole row.
    set row_x0 [lindex $tiles 0 0]
    set row_x1 [lindex $tiles end 2]
    set tracks [expr {int([ord::dbu_to_microns [expr {$y1 - $y0}]] / $track_pitch)}]
    set blocked {}
    foreach box $m6_supply {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 < $row_x0 || $bx0 > $row_x1 || $by1 < $y0 || $by0 > $y1} { continue }
        set first [expr {int(floor([ord::dbu_to_microns [expr {max($by0, $y0) - $y0}]] / $track_pitch))}]
        set last [expr {int(ceil([ord::dbu_to_microns [expr {min($by1, $y1) - $y0}]] / $track_pitch))}]
        for {set track $first} {$track <= $last} {incr track} { dict set blocked $track 1 }
    }
    set supply [dict size $blocked]
    set usable [expr {int(($tracks - $supply) * (1 - $adjustment))}]
    foreach cut [lsort -integer $cuts] {
        set nets {}
        foreach guide $m6_guides {
            lassign $guide name gx0 gy0 gx1 gy1
            if {$gx0 <= $cut && $gx1 >= $cut && $gy1 > $y0 && $gy0 < $y1} { dict set nets $name 1 }
        }
        set demand [dict size $nets]
        puts [format "%-4d %9.2f %7d %8d %7d %7d %5.0f%%" $row [ord::dbu_to_microns $cut] $tracks $supply $usable \
            $demand [expr {100.0 * $demand / $usable}]]
    }
}

# Demand map of M6 and M7 in 5 um bins, for the congestion picture
set bin [ord::microns_to_dbu 5.0]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set bin_rows [expr {([$die yMax] + $bin - 1) / $bin}]
set map [open $::env(REPORTS_DIR)/5_1_trial_grt_demand.csv w]
puts $map "layer,x0_um,y0_um,x1_um,y1_um,demand,capacity"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    puts $map [format "block,%.3f,%.3f,%.3f,%.3f,0,0" [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach layer [list $m6 $m7] {
    set demand [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set seen [dict create]
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} { continue }
            set box [$guide getBox]
            for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
                for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
                    dict set seen "$i,$j" 1
                }
            }
        }
        foreach key [dict keys $seen] { dict incr demand $key }
    }
    set capacity [expr {int(5.0 / $track_pitch * (1 - $adjustment))}]
    dict for {key count} $demand {
        lassign [split $key ,] i j
        puts $map [format "%s,%.1f,%.1f,%.1f,%.1f,%d,%d" [$layer getName] [expr {5.0 * $i}] [expr {5.0 * $j}] \
            [expr {5.0 * ($i + 1)}] [expr {5.0 * ($j + 1)}] $count $capacity]
    }
}
close $map
puts "wrote $::env(REPORTS_DIR)/5_1_trial_grt_demand.csv"
