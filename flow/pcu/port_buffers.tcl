# Port buffers, each in the band of its pin and placed at its pin
# A buffer outside every region can't reach a pin inside one, so the ports are buffered here and each buffer joins
# the region that holds its pin. It is put down at its pin and held firm through global placement, whose buffer
# removal would take it out again, and is released after it. dont_touch would serve for the removal, but it stops
# timing-driven placement from buffering the net behind the buffer (RSZ-3006).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# The flow sets its dont-use list only after this hook, and without it the buffers came out as slow HB3xp67.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Band and place of each new buffer
set regions {}
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set added 0
set ::port_buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    set port ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { set port [lindex [$net getBTerms] 0] }
    }
    if {$port eq ""} { error "buffer [$inst getName] reaches no port" }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1)}]
    set pin_y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1)}]
    set band ""
    foreach region $regions {
        lassign $region group x0 y0 x1 y1
        if {$pin_x >= $x0 && $pin_x < $x1 && $pin_y >= $y0 && $pin_y < $y1} { set band $group }
    }
    if {$band eq ""} { error "port [$port getName] lies in no band" }
    $band addInst $inst

    set width [[$inst getMaster] getWidth]
    set x [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - $row_height)}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::port_buffers [$inst getName]
    incr added
}
puts "port buffers: $added, each in the band of its pin"
