# Top floorplan geometry in um, shared by the floorplan, pin and grid scripts
# ORFS sources its hooks inside a procedure, so everything here is global.

set ::tile_master [[ord::get_db] findMaster pcu_tile]
set ::fifo_master [[ord::get_db] findMaster fakeregfile_64x64]
set ::tile_width [ord::dbu_to_microns [$::tile_master getWidth]]
set ::tile_height [ord::dbu_to_microns [$::tile_master getHeight]]
set ::fifo_width [ord::dbu_to_microns [$::fifo_master getWidth]]
set ::fifo_height [ord::dbu_to_microns [$::fifo_master getHeight]]
set ::macro_halo $::env(MACRO_ROWS_HALO_X)

# Tile array
# The channels are drawn a little under the specification's 12 um, because placement rounds each tile's origin onto its
# grid, and at 12.0 the channels came out 12.024 um wide.
set ::channel 11.95
set ::array_width [expr {4 * $::tile_width + 3 * $::channel}]
set ::array_height [expr {2 * $::tile_height + $::channel}]

# Bands
# The west band holds FIFO vin0's logic at the die edge, the two macro columns with a halo on each side, then FIFO
# vin1's logic and the issue register. The widths of the two logic strips add up to west_logic.
set ::west_logic 23.0
set ::fifo_channel 8.0
set ::west_band [expr {4 * $::macro_halo + 2 * $::fifo_width + $::west_logic}]
set ::east_band 15.0
set ::north_band 15.0
set ::south_band 45.0

# Outline
# The width is a multiple of the site and the M5 pitch, the height a multiple of the row and the M4 pitch.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set ::die_width [snap [expr {$::west_band + $::array_width + $::east_band}] 0.432]
set ::die_height [snap [expr {$::south_band + $::array_height + $::north_band}] 2.16]

# Tile array and spine
set ::array_x [snap $::west_band 0.432]
set ::array_y [snap $::south_band 2.16]
set ::spine_low [expr {$::array_y + $::tile_height}]
set ::spine_high [expr {$::spine_low + $::channel}]
set ::spine_centre [expr {($::spine_low + $::spine_high) / 2.0}]

# Row 0 (lanes 0 to 3) is the south row. Row 1 (lanes 7 to 4) is the north row, mirrored about the x axis, so that
# both rows show the tile's north edge, where its issue, configuration and clock pins are, to the spine.
proc tile_column {lane} {
    return [expr {$lane < 4 ? $lane : 7 - $lane}]
}
proc tile_origin {lane} {
    set x [expr {$::array_x + [tile_column $lane] * ($::tile_width + $::channel)}]
    set y [expr {$lane < 4 ? $::array_y : $::spine_high}]
    return [list $x $y]
}
proc tile_orientation {lane} {
    return [expr {$lane < 4 ? "R0" : "MX"}]
}

# FIFO macro columns
# Macro k of a FIFO holds lanes 2k and 2k+1, so macros 0 and 1 face row 0 and macros 2 and 3 face row 1, which puts
# macro 0 at the south end. Each column is centred on the spine with one halo between macros. The outer column (vin0)
# faces its pins west to its own logic at the die edge, and the inner column (vin1) faces east.
proc fifo_origin {fifo macro} {
    set x [expr {$::fifo_channel + ($fifo == 0 ? $::macro_halo : 3 * $::macro_halo + $::fifo_width)}]
    set column_bottom [expr {$::spine_centre - 2 * $::fifo_height - 1.5 * $::macro_halo}]
    set y [expr {$column_bottom + $macro * ($::fifo_height + $::macro_halo)}]
    return [list $x $y]
}
proc fifo_orientation {fifo} {
    return [expr {$fifo == 0 ? "R0" : "MY"}]
}
