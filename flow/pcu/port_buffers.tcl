# Port buffers, each kept in the band of its pin's edge
# A buffer outside every region can't reach a pin inside one, so the ports are buffered here and each buffer joins
# the region of its pin's edge. They stay dont_touch through global placement, whose buffer removal would take them
# out again, and are released after it.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports

set groups [dict create]
foreach group [$block getGroups] { dict set groups [$group getName] $group }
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
    if {$x < 1.0} {
        set band west
    } elseif {$x > $die_width - 1.0} {
        set band east
    } elseif {$y > $die_height - 1.0} {
        set band north
    } else {
        set band south
    }
    [dict get $groups $band] addInst $inst
    $inst setDoNotTouch 1
    lappend ::port_buffers [$inst getName]
    incr added
}
puts "port buffers: $added, each in the band of its pin"
