# CI checks on a placed database: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CI_DATABASE)]
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "CI FAIL: $message"
}

# Queries that match nothing are recorded while the constraints are read
set empty_queries {}
proc record_query {command arguments} {
  set found [real_$command {*}$arguments]
  if {![llength $found] && "-quiet" ni $arguments} {
    lappend ::empty_queries "$command $arguments"
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command real_$command
  proc $command {args} "record_query $command \$args"
}

read_sdc $::env(CI_SDC)
foreach query $empty_queries {
  fail "$::env(CI_SDC): $query matches nothing"
}

# Unconstrained endpoints, and inputs, outputs and registers without a clock or delay
# OpenSTA passes no clock edge through an ICG whose SE is held high, as in shift, and would leave the registers
# behind it unclocked. Their SE pins are held low here so that those registers are judged too.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}
foreach group [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $group 1 end]
  fail "$::env(CI_SDC): [lindex $group 0] [lrange $objects 0 4]"
}

# Macros must be fixed inside the core, upright or mirrored, and clear of each other's halos
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  set halo [$first getHalo]
  set reach [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  set box [$first getBBox]
  foreach second $macros {
    if {$second eq $first} continue
    set other [$second getBBox]
    if {[$box xMin] - $reach < [$other xMax] && [$other xMin] < [$box xMax] + $reach
        && [$box yMin] - $reach < [$other yMax] && [$other yMin] < [$box yMax] + $reach} {
      fail "macro [$second getName] is inside the halo of [$first getName]"
    }
  }
}
puts "CI: [llength $macros] macros checked"

# Supplies: each net has its pins and wires, and every supply pin of every instance is on the right net
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  if {[$net getSigType] ne $type || ![$net isSpecial]} {
    fail "$name is not a special $type net"
  }
  if {[$net getBTermCount] == 0} {
    fail "$name has no pin"
  }
  if {![llength [$net getSWires]]} {
    fail "$name has no grid"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins are not connected"
}

if {$failures} {
  puts "CI: $failures failures on $::env(CI_DATABASE) with $::env(CI_SDC)"
  exit 1
}
puts "CI: $::env(CI_DATABASE) with $::env(CI_SDC) passes"
