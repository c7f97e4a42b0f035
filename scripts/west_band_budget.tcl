# Routing budget of the west band: signals that must cross each FIFO macro column against the free M6 tracks
# Reads WEST_BAND_DATABASE (a placed or later database of the top) and writes WEST_BAND_REPORT.
foreach name {WEST_BAND_DATABASE WEST_BAND_REPORT} {
    if {![info exists ::env($name)]} { error "west band budget: $name is not set" }
}
read_db $::env(WEST_BAND_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Macro columns, west to east
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
if {[dict size $columns] != 2} { error "west band budget: expected 2 macro columns, found [dict size $columns]" }
set column_boxes {}
foreach x [lsort -integer [dict keys $columns]] {
    set insts [dict get $columns $x]
    if {[llength $insts] != 4} { error "west band budget: column at x = [microns $x] has [llength $insts] macros" }
    set x0 $x
    set x1 [[[lindex $insts 0] getBBox] xMax]
    set y0 [lindex [lsort -integer [lmap inst $insts { [$inst getBBox] yMin }]] 0]
    set y1 [lindex [lsort -integer [lmap inst $insts { [$inst getBBox] yMax }]] end]
    lappend column_boxes [list $x0 $y0 $x1 $y1 [[lindex $insts 0] getOrient]]
}

# Pin points of every signal net
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# Crossing demand
# A net crosses a column when it has a pin west of it and a pin east of it, both within the column's height, so that
# a path round the column's ends would be longer than the column. A pin of the column's own macros counts on the side
# that it faces.
set demand [lrepeat [llength $column_boxes] 0]
set pin_nets [lrepeat [llength $column_boxes] 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set points [pin_points $net]
    set index 0
    foreach column $column_boxes {
        lassign $column x0 y0 x1 y1
        set west 0
        set east 0
        foreach point $points {
            lassign $point x y
            if {$y < $y0 || $y > $y1} { continue }
            if {$x < ($x0 + $x1) / 2} { set west 1 } else { set east 1 }
        }
        if {$west && $east} { lset demand $index [expr {[lindex $demand $index] + 1}] }
        incr index
    }
}
foreach column $column_boxes index {0 1} {
    set count 0
    foreach inst [dict get $columns [lindex $column 0]] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { incr count }
        }
    }
    lset pin_nets $index $count
}

# M6 supply over each column
# A track is lost where a shape of the grid on M6 lies on it anywhere over the column.
set m6 [$tech findLayer M6]
set pitch [$m6 getPitch]
set width [$m6 getWidth]
set report [open $::env(WEST_BAND_REPORT) w]
puts $report [format "%-8s %-6s %10s %10s %8s %8s %8s %8s %8s" column orient x_um height_um m6_tracks grid_lost \
    m6_free crossing pins]
foreach column $column_boxes index {0 1} {
    lassign $column x0 y0 x1 y1 orient
    set tracks [expr {($y1 - $y0) / $pitch}]
    set lost [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                set boxes {}
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    lassign [$wire getViaXY] vx vy
                    foreach shape [$via getBoxes] {
                        set layer [$shape getTechLayer]
                        if {$layer eq "NULL" || [$layer getName] ne "M6"} { continue }
                        lappend boxes [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                    }
                } elseif {[[$wire getTechLayer] getName] eq "M6"} {
                    lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} { continue }
                    set first [expr {int(floor(double($by0 - $y0 - $width) / $pitch)) + 1}]
                    set last [expr {int(floor(double($by1 - $y0 + $width) / $pitch))}]
                    for {set track [expr {max($first, 0)}]} {$track <= $last} {incr track} { dict set lost $track 1 }
                }
            }
        }
    }
    puts $report [format "%-8s %-6s %10.2f %10.2f %8d %8d %8d %8d %8d" [expr {$index == 0 ? "outer" : "inner"}] \
        $orient [microns $x0] [microns [expr {$y1 - $y0}]] $tracks [dict size $lost] \
        [expr {$tracks - [dict size $lost]}] [lindex $demand $index] [lindex $pin_nets $index]]
}
close $report
puts [exec cat $::env(WEST_BAND_REPORT)]
