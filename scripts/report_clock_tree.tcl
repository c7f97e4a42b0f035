# Clock arrival at every sink of the tile or the top, one corner a session

set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "CLOCK FAIL: $message"
}

proc finish {} {
  upvar #0 failures failures
  if {$failures} {
    puts "CLOCK: $failures failures"
    exit 1
  }
  puts "CLOCK: no failures"
  exit 0
}

# Inputs
foreach name {CLOCK_TREE_DATABASE CLOCK_TREE_CORNER CLOCK_TREE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set database $::env(CLOCK_TREE_DATABASE)
set corner $::env(CLOCK_TREE_CORNER)
set parasitics spef
if {[info exists ::env(CLOCK_TREE_PARASITICS)]} {
  set parasitics $::env(CLOCK_TREE_PARASITICS)
}
set balance_limit 30.0
if {[info exists ::env(CLOCK_TREE_BALANCE_LIMIT)]} {
  set balance_limit $::env(CLOCK_TREE_BALANCE_LIMIT)
}
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
  finish
}
if {$parasitics ni {spef extract placement}} {
  fail "parasitics '$parasitics' are none of spef, extract and placement"
  finish
}
if {![string is double -strict $balance_limit]} {
  fail "balance limit '$balance_limit' is not a number"
  finish
}

# Libraries
# The flow's corner lists hold the SS or FF cell libraries, and at the top the FIFO macro and the tile's view as well.
set library_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
if {![info exists ::env($library_variable)] || ![llength $::env($library_variable)]} {
  fail "$library_variable is not set"
  finish
}
foreach library $::env($library_variable) {
  if {![file readable $library]} {
    fail "cannot read library $library"
    finish
  }
  read_liberty $library
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 0.01} {
  fail "the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
  finish
}

# Database
source [file join [file dirname [info script]] read_checked_db.tcl]
if {[catch {read_checked_db $database} block]} {
  fail $block
  finish
}
set design [$block getName]
if {$design ni {pcu_tile pcu}} {
  fail "$database holds $design, which is neither pcu_tile nor pcu"
  finish
}

# Constraints
# The top's tree drives the tile's clock pin, so the tile is read without the SDC's port drivers, as for its timing
# view, and is measured at a range of input transitions on clk instead.
if {$design eq "pcu_tile"} {
  set ::tile_abstract 1
}
if {[catch {read_sdc $::env(CLOCK_TREE_SDC)} message]} {
  fail "read_sdc $::env(CLOCK_TREE_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]

# Parasitics
switch $parasitics {
  spef {
    set spef [file rootname $database].spef
    if {![file readable $spef]} {
      fail "cannot read $spef"
      finish
    }
    read_spef $spef
    set parasitics_source "SPEF $spef"
  }
  extract {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics_source "extract_parasitics with $::env(RCX_RULES)"
  }
  placement {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics_source "placement estimate, wires only and not for sign-off"
  }
}
puts "CLOCK: $design from $database at the $corner corner, func constraints $::env(CLOCK_TREE_SDC)"
puts "CLOCK: parasitics from $parasitics_source"

# OpenSTA crashes on an arrival property read before the timing graph exists.
sta::find_timing

# Sinks
# group -> pins, with every pin reached by exactly the clock its group expects
set sinks [dict create]
set sink_failures [dict create]

proc add_sink {group pin expected_clock} {
  upvar #0 sinks sinks sink_failures sink_failures
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks ne [list $expected_clock]} {
    set reason "reached by [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}], not $expected_clock"
    dict set sink_failures $reason [get_full_name $pin] 1
    return
  }
  dict lappend sinks $group $pin
}

proc report_failures {} {
  upvar #0 sink_failures sink_failures
  dict for {reason pins} $sink_failures {
    fail "[dict size $pins] sinks are $reason, first [lindex [dict keys $pins] 0]"
  }
  set sink_failures [dict create]
}

proc clock_gate_pins {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name=~ICG*" *] \
    -filter "lib_pin_name==CLK"]
}

if {$design eq "pcu_tile"} {
  foreach pin [all_registers -clock_pins] {
    add_sink flops $pin clk
  }
  foreach pin [clock_gate_pins] {
    add_sink "clock gates" $pin clk
  }
  set order {flops "clock gates"}
} else {
  # Liberty clock pins of the tile and macro instances
  foreach master {pcu_tile fakeregfile_64x64} group {"tile clock pins" "FIFO macro clock pins"} {
    set clock_names {}
    foreach library_pin [get_lib_pins -quiet $master/*] {
      if {[get_property $library_pin is_clock]} {
        lappend clock_names [get_name $library_pin]
      }
    }
    if {![llength $clock_names]} {
      fail "no library view of $master with a clock pin"
      continue
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $clock_names} {
          add_sink $group $pin clk
        }
      }
    }
  }

  # The top's own registers and clock gates, by the clock that reaches them
  foreach pin [concat [all_registers -clock_pins] [clock_gate_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {pcu_tile fakeregfile_64x64}} continue
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "clk"}]
    add_sink "$clock registers" $pin $clock
  }
  set order {"clk registers" "FIFO macro clock pins" "tile clock pins" "tile registers" "axi_clk registers"}
}

report_failures
dict for {group pins} $sinks {
  if {$group ni $order} {
    fail "[llength $pins] sinks are $group, which the report does not cover, first [get_full_name [lindex $pins 0]]"
  }
}

# Early and late arrival of the rising clock edge at each pin of each group, in ps. A pin that the clock reaches
# inverted sees its rising edge half a period late, so a fall that arrives before the rise marks it. On a placed
# database without a tree, delays of several ns can mark a pin too.
proc measure {sinks} {
  upvar #0 sink_failures sink_failures
  set measured [dict create]
  dict for {group pins} $sinks {
    foreach pin $pins {
      set name [get_full_name $pin]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set late_fall [get_property $pin arrival_max_fall]
      set reason ""
      foreach time [list $early $late $late_fall] {
        if {![string is double -strict $time] || abs($time) > 1e6} {
          set reason "not reached by a clock edge"
        }
      }
      if {$reason eq "" && $late_fall < $late} {
        set reason "reached inverted or over half a period late"
      }
      if {$reason ne ""} {
        dict set sink_failures $reason $name 1
        continue
      }
      dict lappend measured $group [list $name $early $late $pin]
    }
  }
  return $measured
}

# Each sink counts with the midpoint of its early and late arrival, so the 5% derates on either side cancel.
proc statistics {measured} {
  set total 0.0
  set earliest ""
  set latest ""
  foreach sink $measured {
    lassign $sink name early late
    set arrival [expr {($early + $late) / 2.0}]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $name $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $name $arrival]
    }
  }
  set minimum [lindex $earliest 1]
  set maximum [lindex $latest 1]
  return [dict create count [llength $measured] min $minimum mean [expr {$total / [llength $measured]}] max $maximum \
    skew [expr {$maximum - $minimum}] earliest [lindex $earliest 0] latest [lindex $latest 0]]
}

proc report_row {label values} {
  puts [format "CLOCK: %-30s %7d %8.1f %8.1f %8.1f %8.1f" $label [dict get $values count] [dict get $values min] \
    [dict get $values mean] [dict get $values max] [dict get $values skew]]
}

# Tile: its registers at each input transition, and the table for the top
# The transitions run up to the library's 320 ps limit.
if {$design eq "pcu_tile"} {
  set transitions {0 40 80 160 320}
  set port_pin [sta::get_port_pin [get_ports clk]]
  puts [format "CLOCK: %-30s %7s %8s %8s %8s %8s" "input transition, group" sinks "min ps" "mean ps" "max ps" "skew ps"]
  foreach transition $transitions {
    set_input_transition $transition [get_ports clk]
    set port_early($transition) [get_property $port_pin arrival_min_rise]
    set port_late($transition) [get_property $port_pin arrival_max_rise]
    set measured($transition) [measure $sinks]
    foreach group $order {
      if {[dict exists $measured($transition) $group]} {
        report_row "$transition ps, $group" [statistics [dict get $measured($transition) $group]]
      }
    }
  }
  report_failures
  foreach group $order {
    if {![dict exists $measured(0) $group]} {
      fail "no $group found"
    }
  }

  if {![info exists ::env(CLOCK_TREE_DIR)] || ![file isdirectory $::env(CLOCK_TREE_DIR)]} {
    fail "CLOCK_TREE_DIR is not a folder"
    finish
  }
  set table_path [file join $::env(CLOCK_TREE_DIR) pcu_tile_$corner.csv]
  file delete $table_path
  if {$failures} {
    puts "CLOCK: no table written, because the report failed"
    finish
  }
  set table [open $table_path.new w]
  puts $table "# Generated by scripts/report_clock_tree.tcl from $database at the $corner corner,\
    in ps from the tile's clk pin at each input transition"
  set header {pin kind}
  foreach transition $transitions {
    lappend header early_${transition}ps late_${transition}ps
  }
  puts $table [join $header ,]
  foreach group $order kind {flop gate} {
    set count [llength [dict get $measured(0) $group]]
    for {set index 0} {$index < $count} {incr index} {
      set row [list [lindex [dict get $measured(0) $group] $index 0] $kind]
      foreach transition $transitions {
        lassign [lindex [dict get $measured($transition) $group] $index] name early late
        lappend row [format %.3f [expr {$early - $port_early($transition)}]] \
          [format %.3f [expr {$late - $port_late($transition)}]]
      }
      puts $table [join $row ,]
    }
  }
  close $table
  file rename -force $table_path.new $table_path
  puts "CLOCK: wrote $table_path"
  finish
}

# Top: its own registers, the macros and the tile pins
set measured [measure $sinks]
report_failures

# Tile insertion from the tile's own report of this corner
set table_path [expr {[info exists ::env(CLOCK_TREE_TILE_TABLE)] ? $::env(CLOCK_TREE_TILE_TABLE) : ""}]
if {$table_path eq "" || ![file readable $table_path]} {
  fail "cannot read the tile's table '$table_path', which make clock-tree-tile writes"
  finish
}
set table [open $table_path]
set insertion {}
set transitions {}
set line_number 0
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line ,]
  if {$line_number == 1} {
    if {![regexp {from (\S+) at the (\S+) corner} $line -> tile_database tile_corner]} {
      fail "$table_path has an unknown first line: $line"
      finish
    }
    puts "CLOCK: tile insertion from $table_path, measured on $tile_database"
    if {$tile_corner ne $corner} {
      fail "$table_path is for the $tile_corner corner, not $corner"
    }
  } elseif {$line_number == 2} {
    foreach {early late} [lrange $fields 2 end] {
      if {![regexp {^early_([0-9]+)ps$} $early -> transition] || $late ne "late_${transition}ps"} {
        fail "$table_path has an unknown header: $line"
        finish
      }
      lappend transitions $transition
    }
  } else {
    set times [lrange $fields 2 end]
    set parsed [expr {[llength $fields] == 2 + 2 * [llength $transitions]}]
    foreach time $times {
      if {![string is double -strict $time]} {
        set parsed 0
      }
    }
    if {!$parsed} {
      fail "$table_path line $line_number does not parse: $line"
      continue
    }
    set early_times {}
    set late_times {}
    foreach {early late} $times {
      lappend early_times $early
      lappend late_times $late
    }
    lappend insertion [list [lindex $fields 0] $early_times $late_times]
  }
}
close $table
if {[llength $transitions] < 2 || $transitions ne [lsort -integer -unique $transitions]} {
  fail "$table_path needs two or more input transitions in rising order, not '$transitions'"
  finish
}
if {![llength $insertion]} {
  fail "$table_path lists no tile register"
}

# Linear interpolation in the tile's table; outside its transitions the tile was not measured.
proc interpolate {transitions times slew} {
  for {set index 1} {$index < [llength $transitions]} {incr index} {
    set low [lindex $transitions [expr {$index - 1}]]
    set high [lindex $transitions $index]
    if {$slew >= $low && $slew <= $high} {
      set low_time [lindex $times [expr {$index - 1}]]
      set high_time [lindex $times $index]
      return [expr {$low_time + ($high_time - $low_time) * ($slew - $low) / double($high - $low)}]
    }
  }
  return ""
}

# Tile registers: the arrival at the tile pin plus the tile's own insertion at the transition seen there
set slews {}
if {[dict exists $measured "tile clock pins"]} {
  foreach tile_pin [dict get $measured "tile clock pins"] {
    lassign $tile_pin name pin_early pin_late pin
    set early_slew [get_property $pin slew_min_rise]
    set late_slew [get_property $pin slew_max_rise]
    lappend slews $early_slew $late_slew
    if {min($early_slew, $late_slew) < [lindex $transitions 0] || max($early_slew, $late_slew) > [lindex $transitions end]} {
      fail [format "transition at %s is %.1f to %.1f ps, outside the tile's table (%s ps)" $name $early_slew $late_slew \
        [join $transitions {, }]]
      continue
    }
    set tile [file dirname $name]
    foreach register $insertion {
      lassign $register register_pin early_times late_times
      dict lappend measured "tile registers" [list $tile/$register_pin \
        [expr {$pin_early + [interpolate $transitions $early_times $early_slew]}] \
        [expr {$pin_late + [interpolate $transitions $late_times $late_slew]}]]
    }
  }
}
if {[llength $slews]} {
  puts [format "CLOCK: transition at the tile clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$slews] \
    [tcl::mathfunc::max {*}$slews]]
}

# Report
puts [format "CLOCK: %-30s %7s %8s %8s %8s %8s" group sinks "min ps" "mean ps" "max ps" "skew ps"]
set means [dict create]
set extremes {}
foreach group $order {
  if {![dict exists $measured $group]} {
    fail "no $group found"
    continue
  }
  set values [statistics [dict get $measured $group]]
  dict set means $group [dict get $values mean]
  report_row $group $values
  lappend extremes "CLOCK: $group earliest [dict get $values earliest], latest [dict get $values latest]"
}
puts [join $extremes \n]

# Balance of the levels
# The tile's port budgets assume that top and tile registers see the same edge, and its input hold budget is 20 ps.
if {$corner ne "slow"} {
  puts "CLOCK: the balance of the levels is checked at the slow corner only"
  finish
}
if {![dict exists $means "clk registers"]} {
  finish
}
set reference [dict get $means "clk registers"]
foreach group {"tile registers" "FIFO macro clock pins" "axi_clk registers"} {
  if {![dict exists $means $group]} continue
  set offset [expr {[dict get $means $group] - $reference}]
  puts [format "CLOCK: mean of the %s against the clk registers %+.1f ps (limit %s ps)" $group $offset $balance_limit]
  if {abs($offset) > $balance_limit} {
    fail [format "mean arrival of the %s is %+.1f ps off the clk registers, over %s ps" $group $offset \
      $balance_limit]
  }
}
finish
