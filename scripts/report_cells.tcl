# Cell classes, hold-buffer share, SLVT share and utilization of a tile database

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

# Inputs
set hold_limit 8.0
set slvt_limit 35.0
set clock_port clk
foreach {name variable} {CELLS_HOLD_LIMIT hold_limit CELLS_SLVT_LIMIT slvt_limit CELLS_CLOCK_PORT clock_port} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
foreach limit [list $hold_limit $slvt_limit] {
  if {![string is double -strict $limit]} {
    fail "limit '$limit' is not a number"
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

# Clock tree, traced from the clock port through every cell that is not a flop
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  fail "no net on clock port $clock_port"
  finish
}
set flop_pattern {^(SDF|DFF|DHL|DLL|ASYNC_DFF)}
set clock_cells [dict create]
set nets [list [$clock_bterm getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells $inst] || [regexp $flop_pattern [[$inst getMaster] getName]]} continue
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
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
puts [format "CELLS: core area %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * $cell_area / $core_area}]]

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
puts [format "CELLS: hold buffers %d cells, %.1f um2, %.2f%% of cell area (limit under %s%%)" \
  $count(hold) $area(hold) $hold_share $hold_limit]
if {$hold_share >= $hold_limit} {
  fail [format "hold buffers are %.2f%% of cell area, not under %s%%" $hold_share $hold_limit]
}

# Taps, fill and decap have no function, so the SLVT share counts every other cell.
set functional [expr {$cell_count - $count(taps)}]
set slvt_cells [expr {$slvt(logic) + $slvt(flops) + $slvt(clock) + $slvt(hold)}]
set slvt_share [expr {$functional ? 100.0 * $slvt_cells / $functional : 0.0}]
puts [format "CELLS: SLVT %d of %d logic, flop, clock and hold cells, %.2f%% (limit %s%%)" \
  $slvt_cells $functional $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT is %.2f%% of cells, over %s%%" $slvt_share $slvt_limit]
}

finish
