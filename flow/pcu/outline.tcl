# Top outline from the tile's real size and the band widths
source [file join [file dirname [info script]] setup.tcl]

set ::env(DIE_AREA) [list 0 0 $::die_width $::die_height]
# The rows stop two rows short of the die edge, so that the edge rails keep their vias.
set ::env(CORE_AREA) [list 0.432 0.54 [expr {$::die_width - 0.432}] [expr {$::die_height - 0.54}]]
puts "pcu outline: $::die_width x $::die_height um, tile $::tile_width x $::tile_height um, array\
    $::array_width x $::array_height um"
