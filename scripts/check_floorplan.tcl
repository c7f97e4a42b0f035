# Floorplan and scan targets of the placed tile and its flow settings

read_db [file join $::env(RESULTS_DIR) $::env(CHECK_DATABASE)]
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "CHECK FAIL: $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Settings
foreach {name wanted} {CORE_UTILIZATION 58 CORE_ASPECT_RATIO 1 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5 CORE_MARGIN 1.08} {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    fail "$name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $wanted"
  }
}

# Outline near square, and the core margin kept on every side
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width / $height - 1.0) > 0.02} {
  fail "outline $width x $height um is not square"
}
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
foreach margin $margins {
  if {$margin < $::env(CORE_MARGIN) - 0.001} {
    fail "core margins $margins um are under $::env(CORE_MARGIN)"
    break
  }
}

# Utilization, and no cell in the keep-out between die and core
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "CHECK: outline %.2f x %.2f um, utilization %.1f%%" $width $height $utilization]
if {$utilization > 70.0} {
  fail [format "utilization %.1f%% is over 70%%" $utilization]
}
if {$outside} {
  fail "$outside cells have their centre in the keep-out outside the core"
}

# Pin sides and layers
set sides {
  north M5 {clk rst_n scan_en scan_in* scan_out* in_* cfg_* xlane_in2*}
  east M4 {xlane_out* xlane_in1* out_*}
  west M4 {xlane_in0* xlane_in3*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wanted ""
  foreach {side layer patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted [list $side $layer]
        break
      }
    }
    if {$wanted ne ""} break
  }
  if {$wanted eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set side ""
  if {[$shape yMax] == [$die yMax]} { set side north }
  if {[$shape yMin] == [$die yMin]} { set side south }
  if {[$shape xMax] == [$die xMax]} { set side east }
  if {[$shape xMin] == [$die xMin]} { set side west }
  if {[list $side $layer] ne $wanted} {
    if {$misplaced < 5} {
      fail "port $name is on the $side edge on $layer, not [join $wanted { on }]"
    }
    incr misplaced
  }
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more ports are off their side"
}

# Nothing drawn above the routing layers
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan: no plain flop left, and two chains that reach every scan flop exactly once
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master] || [string match DFFL* $master]} {
    fail "[$inst getName] is a $master without scan"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
}

# The scan pins and ports a net reaches, through buffers and inverters
proc chain_targets {net} {
  set targets {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $targets
}

set chains 0
set lengths {}
set visited [dict create]
set in_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    lappend in_ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $in_ports] {
  set in_bterm [$block findBTerm $port]
  set chain [string range [$in_bterm getName] 8 end-1]
  set net [$in_bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      fail "chain $chain branches or stops after $length flops ([llength $targets] scan loads)"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      fail "chain $chain passes [$target getName] a second time"
      break
    }
    dict set visited $target $chain
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chains
}
puts "CHECK: $chains scan chains of [join $lengths { and }] flops, $scan_flops scan flops"
if {$chains != 2} {
  fail "$chains scan chains, not 2"
}
if {[dict size $visited] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $visited]}] scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unequal: $lengths"
}

if {$failures} {
  puts "CHECK: $failures failures on $::env(CHECK_DATABASE)"
  exit 1
}
puts "CHECK: $::env(CHECK_DATABASE) meets the floorplan and scan targets"
