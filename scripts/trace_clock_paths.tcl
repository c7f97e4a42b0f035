# Clock paths of the top's registers stage by stage, with the wire of every clock net
# Read-only: the database is never written. Run in openroad with the TRACE_* variables below.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trace: $name is not set"
  }
  return $::env($name)
}

set database [require TRACE_DATABASE]
set parasitics [require TRACE_PARASITICS]
set output [require TRACE_OUT]
if {$parasitics ni {spef placement global_routing}} {
  error "trace: parasitics '$parasitics' are none of spef, placement and global_routing"
}

# Libraries and design
foreach library [require TRACE_LIBRARIES] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints as scripts/report_clock_tree.tcl reads them
read_sdc [require TRACE_SDC]
set_propagated_clock [all_clocks]

# Parasitics
# The estimates take the layer RC that the flow used at the clock tree step, clock wire on M5 included.
switch $parasitics {
  spef {
    read_spef [require TRACE_SPEF]
  }
  default {
    source [require TRACE_LAYER_RC]
    estimate_parasitics -$parasitics
  }
}
sta::find_timing

proc location {instance} {
  set box [[sta::sta_to_db_inst $instance] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.1f $value]
  }
  return ""
}

# Capacitance on a net (fF, late), from the report, since the scene API differs between versions
proc net_load {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 4 [get_full_name $net]} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "trace: report_net [get_full_name $net]: $message"
  }
  set pin ""
  set wire ""
  set total ""
  regexp {Pin capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> pin
  regexp {Wire capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> wire
  regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> total
  return [list $pin $wire $total]
}

# Driver of the net on a load pin: a pin, or a port for the tree's root
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $candidate
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return [sta::get_port_pin $port]
  }
  return ""
}

# Clock input of a tree cell: the input that the clock reaches
proc clock_input {driver} {
  set instance [get_cells -of_objects $driver]
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      return $pin
    }
  }
  return ""
}

# Sinks
proc sink_group {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "pcu_tile"} {
    return tile
  }
  if {$master eq "fakeregfile_64x64"} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {![dict exists $::edge_pins [get_full_name $pin]]} {
    return latch
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return other
  }
  return "[get_name [lindex $clocks 0]] flop"
}

set edge_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set edge_pins [get_full_name $pin] 1
}

# Register clock pins, clock gates, tile and macro clock pins, each once
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict set sink_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == pcu_tile" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  dict set sink_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"] {
    dict set sink_pins [get_full_name $pin] $pin
  }
}
set sinks [dict values $sink_pins]

set table [open ${output}_arrivals.csv w]
puts $table "group,pin,master,x,y,early,late,middle,slew_late,net"
set flops {}
foreach pin $sinks {
  set group [sink_group $pin]
  set cell [get_cells -of_objects $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set middle [expr {($early + $late) / 2.0}]
  puts $table [join [list $group [get_full_name $pin] [get_property $cell ref_name] {*}[location $cell] \
    [number $early] [number $late] [number $middle] [number [get_property $pin slew_max_rise]] \
    [get_full_name [get_nets -of_objects $pin]]] ,]
  if {$group eq "clk flop" && abs($late) < 1e6} {
    lappend flops [list $middle $pin]
  }
}
close $table

# Traced registers: given by name, else the earliest and latest clk flops
if {[info exists ::env(TRACE_PINS)] && $::env(TRACE_PINS) ne ""} {
  set traced {}
  foreach name $::env(TRACE_PINS) {
    lappend traced [get_pins $name]
  }
} else {
  set ordered [lsort -real -index 0 $flops]
  set traced [list [lindex $ordered 0 1] [lindex $ordered end 1]]
}

# Wire of each routed net: length per layer and vias per cut layer, in um and counts
proc routed_wire {net} {
  upvar #0 dbu dbu
  set result [dict create length 0.0 vias 0 points {}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set points {}
  while 1 {
    set opcode [$decoder next]
    switch $opcode {
      0 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      1 {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        lappend points $point
        if {$previous ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + \
            abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
          set sum [expr {[dict exists $result $layer] ? [dict get $result $layer] : 0.0}]
          dict set result $layer [expr {$sum + $length}]
          dict set result length [expr {[dict get $result length] + $length}]
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set cut "V[string range $bottom 1 end]"
        dict incr result $cut
        dict incr result vias
        set layer [[$decoder getLayer] getName]
      }
      12 {
        break
      }
    }
  }
  dict set result points $points
  return $result
}

# Pins of a routed net that no point of its wire touches, within 0.1 um of the pin's box
proc untouched_pins {net points} {
  upvar #0 dbu dbu
  set margin [expr {$dbu / 10}]
  set untouched {}
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list [$bterm getName] [$bterm getBBox]]
  }
  foreach term $terms {
    lassign $term name box
    set touched 0
    foreach point $points {
      lassign $point x y
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
          $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend untouched $name
    }
  }
  return $untouched
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}

# Stages of each traced path, from the sink back to the port
set table [open ${output}_paths.csv w]
puts $table [join [list sink stage instance master x y input in_slew in_arrival out_arrival cell_delay net fanout \
  pin_cap wire_cap total_cap wire_delay hpwl length {*}$layers vias] ,]
foreach sink $traced {
  set stages {}
  set load $sink
  while 1 {
    set driver [net_driver $load]
    if {$driver eq ""} {
      break
    }
    lappend stages [list $driver $load]
    if {[$driver is_top_level_port]} {
      break
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      break
    }
    set load $input
  }
  set index 0
  foreach stage [lreverse $stages] {
    lassign $stage driver load
    set net [get_nets -of_objects $load]
    set net_name [get_full_name $net]
    lassign [net_load $net] pin_cap wire_cap total_cap
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set db_net [sta::sta_to_db_net $net]
    set wire [routed_wire $db_net]
    set wire_delay [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    if {[$driver is_top_level_port]} {
      set row [list [get_full_name $sink] $index [get_full_name $driver] port {} {} {} {} {} \
        [number [get_property $driver arrival_max_rise]] {}]
    } else {
      set cell [get_cells -of_objects $driver]
      set input [clock_input $driver]
      set in_arrival [get_property $input arrival_max_rise]
      set out_arrival [get_property $driver arrival_max_rise]
      set row [list [get_full_name $sink] $index [get_full_name $cell] [get_property $cell ref_name] \
        {*}[location $cell] [get_property $input lib_pin_name] [number [get_property $input slew_max_rise]] \
        [number $in_arrival] [number $out_arrival] [number [expr {$out_arrival - $in_arrival}]]]
    }
    lappend row $net_name $fanout $pin_cap $wire_cap $total_cap [number $wire_delay] \
      [format %.2f [half_perimeter $db_net]] [format %.2f [dict get $wire length]]
    foreach layer $layers {
      lappend row [format %.2f [expr {[dict exists $wire $layer] ? [dict get $wire $layer] : 0.0}]]
    }
    lappend row [dict get $wire vias]
    puts $table [join $row ,]
    incr index
  }
  set cell [get_cells -of_objects $sink]
  puts $table [join [list [get_full_name $sink] $index [get_full_name $sink] [get_property $cell ref_name] \
    {*}[location $cell] [get_property $sink lib_pin_name] [number [get_property $sink slew_max_rise]] \
    [number [get_property $sink arrival_max_rise]] {*}[lrepeat 18 {}]] ,]
}
close $table

# Every clock net and tree cell, found by walking up from every sink
set nets [dict create]
set cells [dict create]
foreach pin $sinks {
  set load $pin
  while 1 {
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} {
      break
    }
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      break
    }
    set driver [net_driver $load]
    dict set nets $name $driver
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    dict set cells [get_full_name $cell] $cell
    set load [clock_input $driver]
    if {$load eq ""} {
      break
    }
  }
}

set table [open ${output}_cells.csv w]
puts $table "instance,master,x,y,orientation,input_net,output_net,in_slew,in_arrival,out_arrival"
dict for {name cell} $cells {
  set instance [sta::sta_to_db_inst $cell]
  set output_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set input_pin [clock_input $output_pin]
  puts $table [join [list $name [get_property $cell ref_name] {*}[location $cell] [$instance getOrient] \
    [get_full_name [get_nets -of_objects $input_pin]] [get_full_name [get_nets -of_objects $output_pin]] \
    [number [get_property $input_pin slew_max_rise]] [number [get_property $input_pin arrival_max_rise]] \
    [number [get_property $output_pin arrival_max_rise]]] ,]
}
close $table

set table [open ${output}_nets.csv w]
puts $table [join [list net driver master driver_x driver_y fanout pin_cap wire_cap total_cap hpwl length {*}$layers \
  {*}$cuts vias routed untouched untouched_pins] ,]
dict for {name driver} $nets {
  set net [get_nets $name]
  lassign [net_load $net] pin_cap wire_cap total_cap
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$driver eq ""} {
    set row [list $name {} {} {} {}]
  } elseif {[$driver is_top_level_port]} {
    set row [list $name [get_full_name $driver] port {} {}]
  } else {
    set cell [get_cells -of_objects $driver]
    set row [list $name [get_full_name $cell] [get_property $cell ref_name] {*}[location $cell]]
  }
  set db_net [sta::sta_to_db_net $net]
  set wire [routed_wire $db_net]
  set routed [expr {[$db_net getWire] ne "NULL"}]
  set untouched [expr {$routed ? [untouched_pins $db_net [dict get $wire points]] : {}}]
  lappend row $fanout $pin_cap $wire_cap $total_cap [format %.2f [half_perimeter $db_net]] \
    [format %.2f [dict get $wire length]]
  foreach layer [concat $layers $cuts] {
    set value [expr {[dict exists $wire $layer] ? [dict get $wire $layer] : 0}]
    lappend row [expr {[string match V* $layer] ? $value : [format %.2f $value]}]
  }
  lappend row [dict get $wire vias] $routed [llength $untouched] [join $untouched " "]
  puts $table [join $row ,]
}
close $table
puts "trace: [llength $sinks] sinks, [dict size $nets] clock nets, [dict size $cells] tree cells, traced\
  [join [lmap pin $traced {get_full_name $pin}] {, }]"
