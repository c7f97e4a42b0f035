# Exit criteria of pcu, judged from the flat timing sessions and the tile's cell report (sta)

foreach name {EXIT_FLAT_DIR EXIT_CELLS_LOG EXIT_HOLD_LIMIT EXIT_REGISTERS EXIT_SUMMARY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "exit criteria: $name is not set"
    exit 1
  }
}
set hold_limit $::env(EXIT_HOLD_LIMIT)
if {![string is double -strict $hold_limit] || $hold_limit <= 0} {
  puts stderr "exit criteria: hold-buffer limit '$hold_limit' is not a positive number"
  exit 1
}

set rows {}
set failed 0

proc row {class corner mode check value verdict detail} {
  global rows failed
  lappend rows [list $class $corner $mode $check $value $verdict $detail]
  if {$verdict ni {pass none}} {
    incr failed
  }
}

# Flat timing rows of every session
# A result line is the Tcl list {corner mode class check value result detail} that flat_timing.tcl writes.
set classes {{bank read} cross-lane}
set slack [dict create]
set session_rows {}
foreach corner {ss ff} {
  foreach mode {func shift} {
    set session pcu_${corner}_$mode
    set result [file join $::env(EXIT_FLAT_DIR) $session.result]
    if {[catch {open $result} stream]} {
      lappend session_rows [list session $corner $mode - - error "no $session.result"]
      continue
    }
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set annotated 0
    foreach line $lines {
      if {[catch {llength $line} fields] || $fields != 7 || [lindex $line 0] ne $corner || [lindex $line 1] ne $mode} {
        lappend session_rows [list session $corner $mode - - error "unparsed line in $session.result: $line"]
        continue
      }
      lassign $line - - class check value verdict detail
      if {$class in $classes} {
        dict set slack "$class $corner $mode $check" [list $value $detail]
      } elseif {$class eq "annotation"} {
        set annotated 1
        lappend session_rows [list annotation $corner $mode - $value $verdict "drivers not fully annotated"]
      } elseif {$verdict eq "error"} {
        lappend session_rows [list session $corner $mode - - error $detail]
      }
    }
    if {!$annotated} {
      lappend session_rows [list annotation $corner $mode - - missing "no annotation row in $session.result"]
    }

    # Register counts, to show that the class queries found every bank entry, FU input and cross-lane register
    set log [file join $::env(EXIT_FLAT_DIR) $session.log]
    set counts {}
    if {![catch {open $log} stream]} {
      set pattern {bank entries (\d+), operand registers (\d+), cross-lane registers (\d+)}
      if {[regexp $pattern [read $stream] -> entries operands crosslane]} {
        set counts [list $entries $operands $crosslane]
      }
      close $stream
    }
    set expected [join $::env(EXIT_REGISTERS)]
    if {$counts eq ""} {
      lappend session_rows [list registers $corner $mode - - missing "no register counts in $session.log"]
    } else {
      lappend session_rows [list registers $corner $mode - [join $counts /] \
        [expr {$counts eq $expected ? "pass" : "FAIL"}] "entries/operands/cross-lane, expected [join $expected /]"]
    }
  }
}

# Class rows
# In shift mode scan_en holds every flop on its scan input, so a class without a path there meets its criterion,
# provided the same query finds the class in functional mode.
foreach class $classes {
  foreach corner {ss ff} {
    foreach mode {func shift} {
      foreach check {setup hold} {
        set key "$class $corner $mode $check"
        if {![dict exists $slack $key]} {
          row $class $corner $mode $check - missing "no row in flat timing"
          continue
        }
        lassign [dict get $slack $key] value detail
        if {[string is double -strict $value]} {
          row $class $corner $mode $check "$value ps" [expr {$value >= 0 ? "pass" : "FAIL"}] $detail
        } elseif {$detail eq "no path" && $mode eq "shift" && [dict exists $slack "$class $corner func $check"]
                  && [string is double -strict [lindex [dict get $slack "$class $corner func $check"] 0]]} {
          row $class $corner $mode $check - none "no path, scan_en holds the flops on their scan inputs"
        } else {
          row $class $corner $mode $check - FAIL $detail
        }
      }
    }
  }
}

# Hold-buffer share of the tile
# Fail lines of the cell report other than the hold-buffer share are listed as well.
set share ""
set finished 0
if {[catch {open $::env(EXIT_CELLS_LOG)} stream]} {
  set text ""
} else {
  set text [read $stream]
  close $stream
}
foreach line [split $text \n] {
  if {[regexp {^CELLS: hold buffers (\d+) cells, ([0-9.]+) um2, ([0-9.]+)% of cell area} $line -> cells area share]} {
    set hold_detail "limit under $hold_limit%, $cells cells, $area um2"
  } elseif {[regexp {^CELLS FAIL: (.*)$} $line -> message] && ![string match "hold buffers are*" $message]} {
    lappend session_rows [list "tile cells" - - - - FAIL $message]
  } elseif {[regexp {^CELLS: (within the hold-buffer|\d+ failures)} $line]} {
    set finished 1
  }
}
if {$share eq ""} {
  row "hold buffers" - - share - error "no hold-buffer share in [file tail $::env(EXIT_CELLS_LOG)]"
} else {
  row "hold buffers" - - share "$share%" [expr {$share < $hold_limit ? "pass" : "FAIL"}] $hold_detail
}
if {!$finished} {
  lappend session_rows [list "tile cells" - - - - error "the cell report did not finish"]
}
foreach session_row $session_rows {
  row {*}$session_row
}

# Summary
set layout "%-13s %-6s %-6s %-6s %13s  %-8s %s"
set lines [list "Exit criteria of pcu" ""]
if {[info exists ::env(EXIT_INPUTS)]} {
  foreach input $::env(EXIT_INPUTS) {
    lappend lines "Input $input"
  }
  lappend lines ""
}
lappend lines [format $layout Class Corner Mode Check Value Verdict Detail]
foreach entry $rows {
  lappend lines [format $layout {*}$entry]
}
lappend lines "" [expr {$failed ? "EXIT CRITERIA FAIL ($failed rows)" : "EXIT CRITERIA PASS"}]
set stream [open $::env(EXIT_SUMMARY) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
