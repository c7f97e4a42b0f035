# Free cells join the band they lie in
# A cell outside every band can't be legalized inside one, so a buffer that repair or the tree builder drops into a
# band joins that band's group before legalization.
proc ::join_bands {} {
    set block [ord::get_db_block]
    set bands {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} { continue }
        foreach box [$region getBoundaries] {
            lappend bands [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach band $bands {
            lassign $band group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    utl::info FLW 910 "bands: $joined free cells joined the band they lie in"
}
