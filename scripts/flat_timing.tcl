# Flat timing of pcu across its hierarchy, or of one pcu_tile alone (sta, one corner and mode a session)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting FLAT_LEVEL]
set result_dir [setting FLAT_DIR]

# Summary of every session
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "summary"} {
  set rows {}
  foreach session [setting FLAT_SESSIONS] {
    lassign [split $session /] corner mode
    set result [file join $result_dir ${level}_${corner}_${mode}.result]
    if {![file readable $result]} {
      lappend rows [list $corner $mode session - - error "no result, see ${level}_${corner}_${mode}.log"]
      continue
    }
    set stream [open $result]
    foreach line [split [string trim [read $stream]] \n] {
      lappend rows $line
    }
    close $stream
  }

  set layout "%-6s %-6s %-20s %-6s %10s  %-6s %s"
  set lines [list "Flat timing of $level" "" [format $layout Corner Mode Class Check Value Result Detail]]
  set failed 0
  foreach row $rows {
    lappend lines [format $layout {*}$row]
    if {[lindex $row 5] in {FAIL error}} {
      incr failed
    }
  }
  lappend lines "" [expr {$failed ? "FLAT TIMING FAIL ($failed rows)" : "FLAT TIMING PASS"}]

  set summary [setting FLAT_SUMMARY]
  set stream [open $summary w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {$failed ? 1 : 0}]
}

# One corner and mode
set started [clock milliseconds]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set rows {}

# Worst path of one class, as a summary row, with the full path in the log
proc worst {class check args} {
  global corner mode
  set paths [find_timing_paths -path_delay $check -sort_by_slack {*}$args]
  set name [dict get {max setup min hold} $check]
  if {![llength $paths]} {
    return [list $corner $mode $class $name - FAIL "no path"]
  }
  # Take every figure before report_checks, which frees the paths that find_timing_paths returned.
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  puts "\n==== $class, $name, $corner, $mode"
  report_checks -path_delay $check {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1
  return [list $corner $mode $class $name [format %.1f $slack] [expr {$slack < 0 ? "FAIL" : "pass"}] $ends]
}

set status [catch {
  # Inputs
  # The bank read and cross-lane classes take setup at the slow corner and hold at the fast one, unless
  # FLAT_CLASS_CHECKS names the checks for both corners.
  set checks [dict get {ss max ff min} $corner]
  if {[info exists ::env(FLAT_CLASS_CHECKS)] && $::env(FLAT_CLASS_CHECKS) ne ""} {
    set checks {}
    foreach name $::env(FLAT_CLASS_CHECKS) {
      if {![dict exists {setup max hold min} $name]} {
        error "FLAT_CLASS_CHECKS takes setup and hold, not $name"
      }
      lappend checks [dict get {setup max hold min} $name]
    }
  }
  set sdc [setting FLAT_SDC]
  set libraries [setting FLAT_LIBS]
  set tile_netlist [setting FLAT_TILE_NETLIST]
  set tile_spef [setting FLAT_TILE_SPEF]
  set inputs [list $sdc $tile_netlist $tile_spef {*}$libraries]
  # Development only: the top without its SPEF, for a dry run on a netlist written from the placed top. mk/flat.mk
  # unexports the switch, so make never passes it on.
  set without_top_spef [expr {[info exists ::env(FLAT_DEV_NO_TOP_SPEF)] && $::env(FLAT_DEV_NO_TOP_SPEF) eq "1"}]
  if {$level eq "pcu"} {
    set top_netlist [setting FLAT_TOP_NETLIST]
    lappend inputs $top_netlist
    if {!$without_top_spef} {
      set top_spef [setting FLAT_TOP_SPEF]
      lappend inputs $top_spef
    }
  } elseif {$level ne "pcu_tile"} {
    error "FLAT_LEVEL must be pcu or pcu_tile, not $level"
  }
  foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
      error "missing input $input"
    }
  }

  # Libraries of the corner
  # Every standard-cell library must be of this corner, to avoid timing hold at the slow corner by mistake.
  set corner_tag [dict get {ss _SS_ ff _FF_} $corner]
  foreach library $libraries {
    if {[string match asap7sc7p5t_* [file tail $library]] && ![string match *${corner_tag}* [file tail $library]]} {
      error "$library is not a library of corner $corner"
    }
    read_liberty $library
  }

  # Netlists
  if {$level eq "pcu"} {
    read_verilog $top_netlist
  }
  read_verilog $tile_netlist
  link_design -no_black_boxes $level
  set tiles {}
  if {$level eq "pcu"} {
    set tiles [get_cells -filter "ref_name == pcu_tile" *]
    if {[llength $tiles] != 8} {
      error "expected 8 pcu_tile instances in the top, found [llength $tiles]"
    }
  }

  # Constraints
  # The port budgets count from the mean register arrival only when the tree counts as built, and pcu_func.sdc holds
  # scan_en low only when it sees the sign-off mode, as in sign-off's own sessions.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Parasitics
  # Read after the constraints, so that the loads from set_load are part of every reduced net. The top's SPEF must
  # come first. Each tile's SPEF then joins its port nets to the top's nets at the tile pins, while a top SPEF read
  # last would replace the tile's part of those nets.
  if {$level eq "pcu" && !$without_top_spef} {
    read_spef $top_spef
  }
  if {$level eq "pcu"} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  } else {
    read_spef $tile_spef
  }

  # Annotation
  # Unannotated and partly annotated drivers count. A driver without a net (the clock tree's dummy loads) has nothing
  # to annotate. Without the top SPEF, top-level drivers and tile drivers that miss only loads outside their own tile
  # are left out.
  set unannotated_limit 0
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set drivers {}
  set sections 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ } $line]} {
      incr sections
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      dict set drivers $driver {}
    } elseif {[regexp {^  (\S.*)$} $line -> load]} {
      dict lappend drivers $driver $load
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the annotation report: $line"
    }
  }
  if {$sections != 2} {
    error "no counts in the annotation report"
  }
  set counted {}
  set skipped 0
  dict for {driver loads} $drivers {
    set pin [sta::find_pin $driver]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      incr skipped
    } elseif {$without_top_spef && (![regexp {^u_tile\d+/} $driver tile]
                                     || ([llength $loads] && [lsearch -glob $loads $tile*] < 0))} {
      incr skipped
    } else {
      lappend counted $driver
    }
  }
  puts "\n==== Parasitic annotation, $corner, $mode"
  puts $report
  puts "drivers not fully annotated: [llength $counted] counted (limit $unannotated_limit), $skipped left out"
  set verdict [expr {[llength $counted] > $unannotated_limit ? "FAIL" : "pass"}]
  set detail "drivers not fully annotated, limit $unannotated_limit"
  if {[llength $counted]} {
    append detail ", first [lindex $counted 0]"
  }
  lappend rows [list $corner $mode annotation - [llength $counted] $verdict $detail]

  # Worst path overall
  lappend rows [worst overall max]
  lappend rows [worst overall min]

  # Bank read and cross-lane paths
  # In shift mode, scan_en holds every flop on its scan input, so neither class has a path there.
  set entries [get_cells -hierarchical {*bank.entries*}]
  set operands [get_cells -hierarchical {*stage.operand[*}]
  set crosslane [get_cells -hierarchical {*bank.xlane*}]
  puts "\nbank entries [llength $entries], operand registers [llength $operands],\
    cross-lane registers [llength $crosslane]"
  set classes [list "bank read" [list -from $entries -to $operands]]
  if {$level eq "pcu"} {
    lappend classes cross-lane [list -from $crosslane -through [get_pins u_tile*/xlane_in*] -to $operands]
  }
  foreach {class arguments} $classes {
    foreach check $checks {
      set row [worst $class $check {*}$arguments]
      if {$mode eq "shift" && [lindex $row 6] eq "no path"} {
        lset row 5 none
      }
      lappend rows $row
    }
  }
} message]

if {$status} {
  puts stderr "Error: $message"
  lappend rows [list $corner $mode session - - error [lindex [split $message \n] 0]]
}

# Run time and peak memory
set stream [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $stream] -> peak
close $stream
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set usage [format "%.0f s, %.2f GB" $seconds [expr {$peak / 1048576.0}]]
lappend rows [list $corner $mode "run time, memory" - - - $usage]

set stream [open [file join $result_dir ${level}_${corner}_${mode}.result] w]
puts $stream [join $rows \n]
close $stream
exit [expr {[lsearch -index 5 -regexp $rows {^(FAIL|error)$}] >= 0}]
