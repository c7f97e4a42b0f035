# Top power grid: M8 and M9 over the die, M5 straps in the bands, via stacks into the tiles and FIFO macros
source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and M5 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
# The rows of the strip east of the macro columns start 0.6 um east of the nearest pair, which lies in the columns'
# halo and so meets no rail. The strip's first cells, the clock leaf and balance buffers among them, drew their
# current about 3.7 um along the rails, and the fourth routed top dropped most there (2.30% on VDD at
# clkbuf_leaf_4_clk, 33.6 um). A pair of its own just inside the rows' west end feeds them. The two straps stand
# 0.15 um apart: at the pair's usual 0.072 um the second one was not drawn.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strip_start [expr {[lindex [fifo_origin 1 0] 0] + $::fifo_width + $::macro_halo}]
foreach {net x} [list VDD [expr {$strip_start + 0.25}] VSS [expr {$strip_start + 0.52}]] {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -offset [expr {$x - $core_x}] -pitch $::die_width \
        -number_of_straps 1 -nets $net
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# M8 stripes
# Over each tile row, every net gets a stripe within 10 um of both tile edges and at most 20 um between stripes.
# The south row takes the mirror image of the north row about the spine, so both rows land their via stacks at the
# same tile coordinates. The bands get stripes of their own at the same spacing.
set m8_width 1.0
set edge_offset 3.0
set pair_offset 3.0
set span [expr {$::tile_height - 2 * $edge_offset - $pair_offset}]
set stripes_per_net [expr {int(ceil($span / 20.0)) + 1}]
set m8_pitch [expr {$span / ($stripes_per_net - 1)}]
set ::m8_tile_offsets {}
for {set k 0} {$k < $stripes_per_net} {incr k} {
    set low [expr {$edge_offset + $k * $m8_pitch}]
    lappend ::m8_tile_offsets [list VDD $low] [list VSS [expr {$low + $pair_offset}]]
}
# The rows' spine edges come from the placed tiles, since placement snaps each row to its own tracks.
set north_row_edge $::die_height
set south_row_edge 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $::tile_master} { continue }
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] > $::spine_centre} {
        set north_row_edge [expr {min($north_row_edge, [ord::dbu_to_microns [$box yMin]])}]
    } else {
        set south_row_edge [expr {max($south_row_edge, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set m8_stripes {}
foreach stripe $::m8_tile_offsets {
    lassign $stripe net offset
    lappend m8_stripes [list $net [expr {$north_row_edge + $offset}]] [list $net [expr {$south_row_edge - $offset}]]
}
set north_edge [expr {$north_row_edge + $::tile_height}]
set south_edge [expr {$south_row_edge - $::tile_height}]
# The spine gets a pair of its own, since the rows' nearest stripes of one net lie up to 24 um apart across it, and the
# second routed top dropped 1.53% on VSS at clock buffers in the spine beside the macro columns.
lappend m8_stripes [list VSS [expr {$::spine_centre - $pair_offset / 2}]] \
    [list VDD [expr {$::spine_centre + $pair_offset / 2}]]
for {set y [expr {$north_edge + $edge_offset}]} {$y < $::die_height - 2.0} {set y [expr {$y + $m8_pitch}]} {
    lappend m8_stripes [list VDD $y] [list VSS [expr {$y + $pair_offset}]]
}
for {set y [expr {$south_edge - $edge_offset}]} {$y > 2.0} {set y [expr {$y - $m8_pitch}]} {
    lappend m8_stripes [list VDD $y] [list VSS [expr {$y - $pair_offset}]]
}
# pdngen counts a stripe's offset from the core's lower edge to its centre line.
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
foreach stripe $m8_stripes {
    lassign $stripe net y
    add_pdn_stripe -grid top -layer M8 -width $m8_width -offset [expr {$y - $core_y}] -pitch $::die_height \
        -number_of_straps 1 -nets $net
}

# M9 stripes and supply pins
# Both nets cross both FIFO macro columns (x = 10.0 to 18.36 and 22.36 to 30.72 um). At a 20 um pitch for each net, the
# outer column had only VSS above it and the inner column only VDD, and the first routed top dropped 6.6% on VDD and
# 4.3% on VSS at the macros (signoff run of top_route_1, 2 mW a macro).
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0

# Connections above the rails
# The cut pitches keep the kit's via spacing rules on V6 and V8, which pdngen's default arrays break. A stack from M5
# to a 1 um M8 stripe left an M6 pad 0.99 um tall, over the kit's 0.64 um limit for M6. Seven rows of cuts leave a pad
# of about 0.52 um in the bands and channels, where the stacks carry the cells' whole current; three rows (0.21 um)
# raised the mean drop on VDD from 0.67 to 1.07 mV (run top_route_4). Over the tiles and the FIFO macros the
# stacks keep three rows, so that the M6 tracks across the macro columns stay free and the tile's landings stay as
# they are.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Their M5 straps join the M8 stripes through stacks. M6 and M7 over the tiles stay free for signals otherwise.
define_pdn_grid -macro -cells pcu_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 3

# FIFO macros
# Their M4 pins get M5 straps of their own, and M8 stripes of their own every 4 um, which join the M9 stripes above the
# macro. With only the top's M8 stripes (one of each net every 17.5 um), a macro's current ran up to 14 um along the
# 0.12 um M5 straps. The M5 straps stay narrow, because the outer column's signals cross the inner column on M5 and M6.
define_pdn_grid -macro -cells fakeregfile_64x64 -name fifo -voltage_domains CORE \
    -halo [lrepeat 4 $::macro_halo]
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid fifo -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 1.0
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid fifo -layers {M8 M9} -cut_pitch 0.114
