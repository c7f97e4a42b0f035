# Cell classes, hold-buffer share, SLVT share and utilization of a tile or top database

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "CELLS FAIL: $message"
}

proc finish {} {
  upvar #0 failures failures
  if {$failures} {
    puts "CELLS: $failures failures"
    exit 1
  }
  puts "CELLS: within the hold-buffer and SLVT limits"
  exit 0
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Macros and tiles are blocks. Taps, fill and decap have no function, so neither counts toward the SLVT share.
proc has_function {master} {
  set type [$master getType]
  return [expr {$type ni {BLOCK CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && ![string match ENDCAP* $type]}]
}

# Inputs
# The hold-buffer limit is the tile's target, so the top gives none and the share is only reported. A tile database
# with its master's name adds the whole unit's SLVT share, the top's cells with every tile's.
set hold_limit 8.0
set slvt_limit 35.0
set clock_ports clk
set tile_database ""
set tile_master pcu_tile
foreach {name variable} {CELLS_HOLD_LIMIT hold_limit CELLS_SLVT_LIMIT slvt_limit CELLS_CLOCK_PORT clock_ports
    CELLS_TILE_DATABASE tile_database CELLS_TILE_MASTER tile_master} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
foreach limit [list $hold_limit $slvt_limit] {
  if {$limit ne "none" && ![string is double -strict $limit]} {
    fail "limit '$limit' is not a number"
    finish
  }
}
if {$slvt_limit eq "none"} {
  fail "the SLVT limit applies at every level"
  finish
}

# Tile cells, from a database of their own
if {$tile_database ne ""} {
  if {![file readable $tile_database]} {
    fail "cannot read $tile_database"
    finish
  }
  set tile_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $tile_db $tile_database} message] || [$tile_db getChip] eq "NULL"} {
    fail "read_db $tile_database: $message"
    finish
  }
  set tile_block [[$tile_db getChip] getBlock]
  if {[$tile_block getName] ne $tile_master} {
    fail "$tile_database holds [$tile_block getName], not $tile_master"
    finish
  }
  set tile_cells 0
  set tile_slvt 0
  foreach inst [$tile_block getInsts] {
    set master [$inst getMaster]
    if {[has_function $master]} {
      incr tile_cells
      if {[string match *_SL [$master getName]]} {
        incr tile_slvt
      }
    }
  }
  if {$tile_cells == 0} {
    fail "$tile_database has no cells"
    finish
  }
}
if {![info exists ::env(CELLS_DATABASE)] || $::env(CELLS_DATABASE) eq ""} {
  fail "CELLS_DATABASE is not set"
  finish
}
set database $::env(CELLS_DATABASE)
source [file join [file dirname [info script]] read_checked_db.tcl]
if {[catch {read_checked_db $database} block]} {
  fail $block
  finish
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
  fail "$database has no core area"
  finish
}

# Clock trees, traced from the clock ports through every cell that is not a flop
set nets {}
foreach clock_port $clock_ports {
  set clock_bterm [$block findBTerm $clock_port]
  if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    fail "no net on clock port $clock_port"
    finish
  }
  lappend nets [$clock_bterm getNet]
}
set flop_pattern {^(SDF|DFF|DHL|DLL|ASYNC_DFF)}
set clock_cells [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $clock_cells $inst] || [regexp $flop_pattern $master_name]
        || [[$inst getMaster] getType] eq "BLOCK"} continue
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Classes
# Hold repair names its buffers hold<N> (RSZ-0032). Setup repair, port and tree buffers use other prefixes.
set classes {logic flops clock hold taps fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set slvt($class) 0
}
set no_threshold {}
set blocks [dict create]
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    dict incr blocks $master_name
    set block_area [expr {$block_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class taps
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    set class fill
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set class hold
  } elseif {[dict exists $clock_cells $inst] || [string match ICG* $master_name]} {
    set class clock
  } elseif {[regexp $flop_pattern $master_name]} {
    set class flops
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL $master_name]} {
    incr slvt($class)
  } elseif {![regexp {_(L|R)$} $master_name] && $class ni {taps fill}} {
    lappend no_threshold $master_name
  }
}

# Report
# Cell area leaves out fill and decap, as the flow's design area does, and keeps the taps.
set cell_count 0
set cell_area 0.0
foreach class {logic flops clock hold taps} {
  incr cell_count $count($class)
  set cell_area [expr {$cell_area + $area($class)}]
}
set names {logic logic flops flops clock {clock buffers and gates} hold {hold buffers} taps taps fill {fill and decap}}
puts [format "CELLS: %-24s %8s %12s %8s" class cells "area (um2)" SLVT]
foreach class $classes {
  puts [format "CELLS: %-24s %8d %12.1f %8d" [dict get $names $class] $count($class) $area($class) $slvt($class)]
}
puts [format "CELLS: cell area %.1f um2 in %d cells (all but fill and decap)" $cell_area $cell_count]
dict for {master_name instances} $blocks {
  puts [format "CELLS: block %s, %d instances, not counted as cells" $master_name $instances]
}
puts [format "CELLS: core area %.1f um2, utilization %.1f%%%s" $core_area \
  [expr {100.0 * ($cell_area + $block_area) / $core_area}] [expr {$block_area > 0 ? " with the blocks" : ""}]]

# Limits
if {[llength $no_threshold]} {
  fail "[llength $no_threshold] cells have no _L, _R or _SL threshold suffix, first [lindex $no_threshold 0]"
}
set tree_buffers 0
dict for {inst unused} $clock_cells {
  if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  fail "no buffer on the clock tree of $clock_port, so hold repair has not run on this database"
}
if {$cell_area <= 0} {
  fail "$database has no placed cells"
  finish
}
set hold_share [expr {100.0 * $area(hold) / $cell_area}]
puts [format "CELLS: hold buffers %d cells, %.1f um2, %.2f%% of cell area (limit %s)" \
  $count(hold) $area(hold) $hold_share [expr {$hold_limit eq "none" ? "none at this level" : "under $hold_limit%"}]]
if {$hold_limit ne "none" && $hold_share >= $hold_limit} {
  fail [format "hold buffers are %.2f%% of cell area, not under %s%%" $hold_share $hold_limit]
}

set functional [expr {$cell_count - $count(taps)}]
if {$functional == 0} {
  fail "$database has no logic, flop, clock or hold cell"
  finish
}
set slvt_cells [expr {$slvt(logic) + $slvt(flops) + $slvt(clock) + $slvt(hold)}]
set slvt_share [expr {100.0 * $slvt_cells / $functional}]
puts [format "CELLS: SLVT %d of %d logic, flop, clock and hold cells, %.2f%% (limit %s%%)" \
  $slvt_cells $functional $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT is %.2f%% of cells, over %s%%" $slvt_share $slvt_limit]
}

# Whole unit, with every instance of the tile at the tile database's count
if {$tile_database ne ""} {
  set tiles [expr {[dict exists $blocks $tile_master] ? [dict get $blocks $tile_master] : 0}]
  if {$tiles == 0} {
    fail "no instance of $tile_master in $database"
    finish
  }
  set unit_cells [expr {$functional + $tiles * $tile_cells}]
  set unit_slvt [expr {$slvt_cells + $tiles * $tile_slvt}]
  set unit_share [expr {100.0 * $unit_slvt / $unit_cells}]
  puts [format "CELLS: tile %s, SLVT %d of %d cells, %.2f%%" $tile_master $tile_slvt $tile_cells \
    [expr {100.0 * $tile_slvt / $tile_cells}]]
  puts [format "CELLS: whole unit, %d tiles, SLVT %d of %d cells, %.2f%% (limit %s%%)" $tiles $unit_slvt $unit_cells \
    $unit_share $slvt_limit]
  if {$unit_share > $slvt_limit} {
    fail [format "SLVT is %.2f%% of the whole unit's cells, over %s%%" $unit_share $slvt_limit]
  }
}

finish
