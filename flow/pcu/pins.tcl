# Top pins by edge, following the data flow
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Port bit names for some name patterns, each bus in bit order
proc bits {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] || [string match "${pattern}\\\[*\\\]" $name]} {
                lappend found $name
            }
        }
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Place pins in a line along one edge, from a start coordinate at a pitch, each on its layer's track
proc place_line {names layer edge start pitch} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    set position $start
    foreach name $names {
        set track [expr {$origin + round(($position - $origin) / $step) * $step}]
        switch $edge {
            west  { set location [list 0.128 $track]; set size {0.256 0.032} }
            east  { set location [list [expr {$::die_width - 0.128}] $track]; set size {0.256 0.032} }
            south { set location [list $track 0.128]; set size {0.032 0.256} }
            north { set location [list $track [expr {$::die_height - 0.128}]]; set size {0.032 0.256} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $pitch}]
    }
    return $position
}

# West edge on M6
# Each macro row gets its 64 bits of vin0 and vin1, interleaved, so the input registers sit beside the macro that
# they write. Valids, credits and the scalar links take the ends of the macro columns.
for {set macro 0} {$macro < 4} {incr macro} {
    set low [expr {$macro * 64}]
    set names {}
    foreach bit [lrange [bits vin0_data] $low [expr {$low + 63}]] other [lrange [bits vin1_data] $low [expr {$low + 63}]] {
        lappend names $bit $other
    }
    lassign [fifo_origin 0 $macro] x y
    place_line $names M6 west [expr {$y + 1.4}] 0.192
}
lassign [fifo_origin 0 3] x column_top
set column_top [expr {$column_top + $::fifo_height + $::macro_halo}]
lassign [fifo_origin 0 0] x column_bottom
set column_bottom [expr {$column_bottom - $::macro_halo}]
place_line [bits vin0_valid vin0_credit sin0* sin1*] M6 west [expr {$column_top + 2.0}] 0.192
place_line [bits vin1_valid vin1_credit sin2* sin3*] M6 west [expr {$column_bottom - 16.0}] 0.192

# East edge on M4
# Result lanes 0 to 3 leave beside row 0 and lanes 4 to 7 beside row 1, each in bit order from south to north.
set lane_pitch [expr {($::tile_height - 4.0) / 128}]
set vout [bits vout_data]
place_line [lrange $vout 0 127] M4 east [expr {$::array_y + 2.0}] $lane_pitch
place_line [lrange $vout 128 255] M4 east [expr {$::spine_high + 2.0}] $lane_pitch
place_line [bits vout_valid vout_credit] M4 east [expr {$::spine_centre - 0.5}] 0.48
place_line [bits sout0*] M4 east [expr {$::array_y - 12.0}] 0.288
place_line [bits sout1*] M4 east [expr {$::spine_high + $::tile_height + 2.0}] 0.288

# North and south edges
# Pass-through bit i enters north and leaves south at the same x, so that units stacked in the fabric abut. The
# middle of the south edge holds the clocks, resets, scan and AXI4-Lite pins, and the north edge leaves the same gap.
set centre [expr {$::die_width / 2.0}]
set gap 32.0
set pass_pitch 0.512
set pass_in [concat [bits pt_in_data] [bits pt_in_valid pt_in_credit]]
set pass_out [concat [bits pt_out_data] [bits pt_out_valid pt_out_credit]]
set half 257
set west_start [expr {$centre - $gap / 2 - $half * $pass_pitch}]
set east_start [expr {$centre + $gap / 2 + $pass_pitch}]
place_line [lrange $pass_in 0 [expr {$half - 1}]] M7 north $west_start $pass_pitch
place_line [lrange $pass_in $half end] M7 north $east_start $pass_pitch
place_line [lrange $pass_out 0 [expr {$half - 1}]] M7 south $west_start $pass_pitch
place_line [lrange $pass_out $half end] M7 south $east_start $pass_pitch

set west_of_clock [bits s_axi_aw* s_axi_w* s_axi_b*]
set at_clock [bits clk rst_n scan_en s_axi_aclk s_axi_aresetn]
set east_of_clock [bits scan_in scan_out s_axi_araddr s_axi_arvalid s_axi_arready s_axi_r*]
set misc_pitch 0.192
set position [expr {$centre - ([llength $at_clock] / 2.0 + [llength $west_of_clock]) * $misc_pitch}]
set position [place_line $west_of_clock M5 south $position $misc_pitch]
set position [place_line $at_clock M5 south $position $misc_pitch]
place_line $east_of_clock M5 south $position $misc_pitch

# Every port must have a place
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { error "port [$term getName] has no pin" }
}
