# Floorplan targets of the placed top: tile channels, aspect ratio, areas and fixed blocks

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FLOORPLAN FAIL: $message"
}

proc finish {} {
  upvar #0 failures failures
  if {$failures} {
    puts "FLOORPLAN: $failures failures"
    exit 1
  }
  puts "FLOORPLAN: the top meets its channel, aspect ratio and fixed block targets"
  exit 0
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Inputs
foreach name {TOP_FLOORPLAN_DATABASE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set database $::env(TOP_FLOORPLAN_DATABASE)
source [file join [file dirname [info script]] read_checked_db.tcl]
if {[catch {read_checked_db $database} block]} {
  fail $block
  finish
}
if {[$block getName] ne "pcu"} {
  fail "$database holds no pcu block"
  finish
}

# Tiles and macros
set tiles {}
set macros {}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} {
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
    continue
  }
  switch [$master getName] {
    pcu_tile { lappend tiles $inst }
    fakeregfile_64x64 { lappend macros $inst }
    default { fail "[$inst getName] is a block of unknown master [$master getName]" }
  }
}
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles, not 8"
}
if {[llength $macros] != 8} {
  fail "[llength $macros] FIFO macros, not 8"
}
if {![llength $tiles]} {
  finish
}

# Placement status
# FIXED in DEF is FIRM in the database, and the flow's macro placement locks the blocks.
set fixed 0
foreach inst [concat $tiles $macros] {
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED}} {
    incr fixed
  } else {
    fail "[$inst getName] is $status, not FIXED"
  }
}

# Channels between neighbouring tiles
# The east and north neighbours of a tile are the nearest tiles beside it and above it that share part of its edge.
set columns {}
set rows {}
foreach tile $tiles {
  set box [$tile getBBox]
  set east ""
  set north ""
  foreach other $tiles {
    if {$other eq $tile} continue
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      if {[string compare [$tile getName] [$other getName]] < 0} {
        fail "[$tile getName] and [$other getName] overlap"
      }
      continue
    }
    set gap_x [microns [expr {[$other_box xMin] - [$box xMax]}]]
    set gap_y [microns [expr {[$other_box yMin] - [$box yMax]}]]
    if {$overlap_y > 0 && $gap_x >= 0 && ($east eq "" || $gap_x < [lindex $east 1])} {
      set east [list $other $gap_x]
    }
    if {$overlap_x > 0 && $gap_y >= 0 && ($north eq "" || $gap_y < [lindex $north 1])} {
      set north [list $other $gap_y]
    }
  }
  if {$east ne ""} {
    lappend columns [list [$tile getName] [[lindex $east 0] getName] [lindex $east 1]]
  }
  if {$north ne ""} {
    lappend rows [list [$tile getName] [[lindex $north 0] getName] [lindex $north 1]]
  }
}

# A 4 x 2 array has three channels in each row and one across the spine in each column.
set channel_limit 12.0
if {[llength $columns] != 6 || [llength $rows] != 4} {
  fail "the tiles have [llength $columns] channels between columns and [llength $rows] across the spine, not 6 and 4"
}
foreach channel [concat $columns $rows] {
  lassign $channel from to width
  if {$width > $channel_limit + 0.0005} {
    fail [format "channel between %s and %s is %.3f um, over %.1f um" $from $to $width $channel_limit]
  }
}

# Outline and bands around the tile array
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
set aspect_range {1.6 2.0}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "aspect ratio %.3f is outside %s to %s" $aspect {*}$aspect_range]
}
set array_x_min [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
set array_y_min [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set array_x_max [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
set array_y_max [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]

# Areas
# Halos are the rows cut around every block, so overlapping halos of stacked macros count once.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
          set area [expr {$area + [microns [expr {[lindex $xs $i] - [lindex $xs $i-1]}]] * \
            [microns [expr {[lindex $ys $j] - [lindex $ys $j-1]}]]}]
          break
        }
      }
    }
  }
  return $area
}

set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set block_boxes {}
set halo_boxes {}
foreach inst [concat $tiles $macros] {
  set box [$inst getBBox]
  lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend halo_boxes [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
}
set tile_area [union_area [lrange $block_boxes 0 [llength $tiles]-1]]
set macro_area [union_area [lrange $block_boxes [llength $tiles] end]]
set halo_area [expr {[union_area $halo_boxes] - $tile_area - $macro_area}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $tile_area - $macro_area - $halo_area}]
if {$free_area <= 0} {
  fail "no free core area is left beside the blocks"
  finish
}

# Report
proc row {item value {limit ""}} {
  puts [string trimright [format "FLOORPLAN: %-44s %12s  %s" $item $value $limit]]
}
row item value limit
row "die (um)" [format "%.3f x %.3f" $die_width $die_height]
row "aspect ratio" [format %.3f $aspect] "[lindex $aspect_range 0] to [lindex $aspect_range 1]"
row "west band, array, east band (um)" [format "%.3f + %.3f + %.3f" [microns [expr {$array_x_min - [$die xMin]}]] \
  [microns [expr {$array_x_max - $array_x_min}]] [microns [expr {[$die xMax] - $array_x_max}]]]
row "south band, array, north band (um)" [format "%.3f + %.3f + %.3f" [microns [expr {$array_y_min - [$die yMin]}]] \
  [microns [expr {$array_y_max - $array_y_min}]] [microns [expr {[$die yMax] - $array_y_max}]]]
foreach {label channels} [list "channels between columns (um)" $columns "channels across the spine (um)" $rows] {
  set widths [lmap channel $channels {lindex $channel 2}]
  if {[llength $widths]} {
    row $label [format "%.3f to %.3f" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]] \
      "at most $channel_limit"
  }
}
row "die area (um2)" [format %.1f [expr {$die_width * $die_height}]]
row "core area (um2)" [format %.1f $core_area]
row "tile area, [llength $tiles] tiles (um2)" [format %.1f $tile_area]
row "macro area, [llength $macros] macros (um2)" [format %.1f $macro_area]
row "halos, $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um (um2)" [format %.1f $halo_area]
row "free core area (um2)" [format %.1f $free_area]
row "standard cell area, $cells cells (um2)" [format %.1f $cell_area]
row "utilization of the free core area (%)" [format %.1f [expr {100.0 * $cell_area / $free_area}]]
row "tiles and macros fixed" "$fixed of [expr {[llength $tiles] + [llength $macros]}]"

finish
