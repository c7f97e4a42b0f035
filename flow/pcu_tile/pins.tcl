# Tile pins by data flow

# Bus bits in index order, buses in the order given
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Cross-lane bits of one stage
proc stage_bits {bus stage} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "$bus\[[expr {32 * $stage + $bit}]\]"
  }
  return $names
}

# Spread names evenly over an edge, between from and to, on whole M4 or M5 tracks
proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_left [ord::dbu_to_microns [$die xMin]]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set track 0.048
  set count [llength $names]
  set steps [expr {int(($to - $from) / $track / $count)}]
  if {$steps < 2} {
    error "pins: $count pins do not fit between $from and $to on the $edge edge"
  }
  set pitch [expr {$steps * $track}]
  set start [expr {$from + (($to - $from) - ($count - 1) * $pitch) / 2.0}]
  set start [expr {0.012 + round(($start - 0.012) / $track) * $track}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_top] -pin_size {0.024 0.192} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_right $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list $die_left $along] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set stages [expr {[llength [ports_of xlane_out*]] / 32}]
set corner 2.0

# Spine edge, west to east
set north [ports_of {cfg_valid cfg_addr* cfg_data* in_index* in_scalar* clk rst_n scan_en scan_in* scan_out* in_valid in_vec0* in_vec1* xlane_in2*}]
spread_pins $north north [expr {$die_left + $corner}] [expr {$die_right - $corner}]

# East edge, stage 0 at the north, then the result words
set east {}
for {set stage 0} {$stage < $stages} {incr stage} {
  lappend east {*}[stage_bits xlane_out $stage] {*}[stage_bits xlane_in1 $stage]
}
lappend east {*}[ports_of {out_valid out_word0* out_word1*}]
spread_pins [lreverse $east] east [expr {$die_bottom + $corner}] [expr {$die_top - $corner}]

# West edge, stage 0 at the north
set west {}
for {set stage 0} {$stage < $stages} {incr stage} {
  lappend west {*}[stage_bits xlane_in0 $stage] {*}[stage_bits xlane_in3 $stage]
}
spread_pins [lreverse $west] west [expr {$die_bottom + $corner}] [expr {$die_top - $corner}]

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place on the tile's edges"
  }
}
