# Global route demand of the west band per routing layer, from the route guides of a routed database
# Reads WEST_BAND_DATABASE (after global route) and writes WEST_BAND_CSV and a summary on stdout.
foreach name {WEST_BAND_DATABASE WEST_BAND_CSV} {
    if {![info exists ::env($name)]} { error "west band congestion: $name is not set" }
}
read_db $::env(WEST_BAND_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Band extent: from the die's west edge to the first tile
set band_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcu_tile"} { set band_x1 [expr {min($band_x1, [[$inst getBBox] xMin])}] }
}
set die_y1 [[$block getDieArea] yMax]

# Bins of four by four global route cells
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set bin [expr {4 * $gcell}]
set bin_columns [expr {($band_x1 + $bin - 1) / $bin}]
set bin_rows [expr {($die_y1 + $bin - 1) / $bin}]

# Capacity of a bin on each layer
# The FIFO macros block M1 to M4 over their outline, and the router keeps a share of every layer in reserve
# (flow/pcu/global_route.tcl).
set adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc under_macro {x y} {
    foreach macro $::macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
set layers {M2 M3 M4 M5 M6 M7}

# Demand: one track for every net in every route cell that its guides cover, summed over each bin
set demand [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set seen [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] >= $band_x1} { continue }
        incr guides
        set layer [[$guide getLayer] getName]
        for {set i [expr {[$box xMin] / $gcell}]} {$i <= ([$box xMax] - 1) / $gcell} {incr i} {
            for {set j [expr {[$box yMin] / $gcell}]} {$j <= ([$box yMax] - 1) / $gcell} {incr j} {
                dict set seen "$layer,$i,$j" 1
            }
        }
    }
    foreach key [dict keys $seen] {
        lassign [split $key ,] layer i j
        dict incr demand "$layer,[expr {$i / 4}],[expr {$j / 4}]"
    }
}
if {$guides == 0} { error "west band congestion: no route guides in the west band (not a routed database?)" }

# Table and summary
set csv [open $::env(WEST_BAND_CSV) w]
puts $csv "layer,x0_um,y0_um,x1_um,y1_um,demand,capacity"
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    puts $csv [format "block,%.3f,%.3f,%.3f,%.3f,0,0" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
puts [format "%-5s %8s %8s %8s %10s" layer bins over_75 over_100 worst_share]
foreach layer $layers {
    set pitch [[$tech findLayer $layer] getPitch]
    set full [expr {int(16.0 * $gcell / $pitch * (1 - [dict get $adjustments $layer]))}]
    set over_75 0
    set over_100 0
    set worst 0.0
    set bins 0
    for {set i 0} {$i < $bin_columns} {incr i} {
        for {set j 0} {$j < $bin_rows} {incr j} {
            set capacity $full
            if {$layer in {M2 M3 M4} && [under_macro [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]} {
                set capacity 0
            }
            set count [expr {[dict exists $demand "$layer,$i,$j"] ? [dict get $demand "$layer,$i,$j"] : 0}]
            if {$capacity == 0 && $count == 0} { continue }
            incr bins
            set share [expr {$capacity ? double($count) / $capacity : 9.99}]
            set worst [expr {max($worst, $share)}]
            if {$share > 0.75} { incr over_75 }
            if {$share > 1.0} { incr over_100 }
            puts $csv [format "%s,%.2f,%.2f,%.2f,%.2f,%d,%d" $layer [ord::dbu_to_microns [expr {$i * $bin}]] \
                [ord::dbu_to_microns [expr {$j * $bin}]] [ord::dbu_to_microns [expr {($i + 1) * $bin}]] \
                [ord::dbu_to_microns [expr {($j + 1) * $bin}]] $count $capacity]
        }
    }
    puts [format "%-5s %8d %8d %8d %10.2f" $layer $bins $over_75 $over_100 $worst]
}
close $csv
