# Flat static IR drop of one pcu_tile under the top's M8 and M9 grid (openroad)

package require json

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Worst instance terminal of one net from the solver's voltage file: {drop_volts instance x y}
proc worst_terminal {path net supply} {
  set stream [open $path]
  gets $stream header
  if {![string match "Instance,Terminal,Layer,*Voltage" $header]} {
    error "$path: unexpected header '$header'"
  }
  set worst {}
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$path: unparsed line '$line'"
    }
    lassign $fields instance terminal layer x y volts
    set instance [string map {\\ {}} $instance]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "$path holds no terminal"
  }
  return $worst
}

proc limit_share {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    error "$path gives no ir_drop_pct"
  }
  return $share
}

set started [clock seconds]
set result_dir [setting FLAT_IR_DIR]
set summary_path [file join $result_dir summary.txt]
file delete -force $summary_path
set lines {}
set failed 0

set status [catch {
  # Inputs
  set tile_odb [setting FLAT_IR_TILE_ODB]
  set tile_spef [setting FLAT_IR_TILE_SPEF]
  set top_odb [setting FLAT_IR_TOP_ODB]
  set instance_name [setting FLAT_IR_INSTANCE]
  set sdc [setting FLAT_IR_SDC]
  set libraries [setting FLAT_IR_LIBS]
  set activity [setting FLAT_IR_ACTIVITY]
  set signoff_report [setting FLAT_IR_SIGNOFF_REPORT]
  set tile_limits [setting FLAT_IR_TILE_LIMITS]
  set top_limits [setting FLAT_IR_TOP_LIMITS]
  set supply [setting FLAT_IR_SUPPLY]
  set min_annotated [setting FLAT_IR_MIN_ANNOTATED]
  foreach input [list $tile_odb $tile_spef $top_odb $sdc $activity $signoff_report $tile_limits $top_limits {*}$libraries] {
    if {![file isfile $input] || [file size $input] == 0} {
      error "missing input $input"
    }
  }

  # Limit
  # The tile and the top each have their own share of the rail's drop, and a flat run sees both.
  set tile_share [limit_share $tile_limits]
  set top_share [limit_share $top_limits]
  set limit_pct [expr {$tile_share + $top_share}]

  # Routed tile
  read_db $tile_odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "the tile database has [$block getDbUnitsPerMicron] units per um, not 1000"
  }
  set tile_width [expr {[$die xMax] - [$die xMin]}]
  set tile_height [expr {[$die yMax] - [$die yMin]}]

  # Top grid over the tile
  # The stripes are taken from the top's floorplan, in the tile's coordinates. A mirrored tile counts y from its top
  # edge, so every tile sees the same M8 rows, while the M9 columns depend on the tile's x position in the top.
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $top_odb
  set top_block [[$top_db getChip] getBlock]
  set tile_instance [$top_block findInst $instance_name]
  if {$tile_instance eq "NULL"} {
    error "$top_odb has no instance $instance_name"
  }
  set master [$tile_instance getMaster]
  if {[$master getName] ne "pcu_tile" || [$master getWidth] != $tile_width || [$master getHeight] != $tile_height} {
    error "$instance_name in $top_odb is [$master getName], [microns [$master getWidth]] x\
      [microns [$master getHeight]] um, not the analysed tile of [microns $tile_width] x [microns $tile_height] um"
  }
  set orientation [$tile_instance getOrient]
  if {$orientation ni {R0 MX}} {
    error "$instance_name is placed $orientation, and only R0 and MX are handled"
  }
  set box [$tile_instance getBBox]
  set stripes {}
  foreach net {VDD VSS} {
    foreach swire [[$top_block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M8"} {
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$centre <= [$box yMin] || $centre >= [$box yMax]} continue
          # The FIFO macros' own stripes share the tile rows' y range, west of every tile
          if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
          if {[$shape xMin] > [$box xMin] || [$shape xMax] < [$box xMax]} {
            error "the M8 stripe of $net at y = [microns $centre] um does not cross the whole tile"
          }
          set local [expr {$orientation eq "MX" ? [$box yMax] - $centre : $centre - [$box yMin]}]
          lappend stripes [list $net M8 $local [expr {[$shape yMax] - [$shape yMin]}]]
        } elseif {$layer eq "M9"} {
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
          if {$centre <= [$box xMin] || $centre >= [$box xMax]} continue
          if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
          if {[$shape yMin] > [$box yMin] || [$shape yMax] < [$box yMax]} {
            error "the M9 stripe of $net at x = [microns $centre] um does not cross the whole tile"
          }
          lappend stripes [list $net M9 [expr {$centre - [$box xMin]}] [expr {[$shape xMax] - [$shape xMin]}]]
        }
      }
    }
  }
  set origin "[microns [$box xMin]], [microns [$box yMin]]"
  odb::dbDatabase_destroy $top_db
  set stripes [lsort -unique $stripes]
  foreach net {VDD VSS} {
    foreach layer {M8 M9} {
      set positions {}
      foreach stripe $stripes {
        if {[lindex $stripe 0] eq $net && [lindex $stripe 1] eq $layer} {
          lappend positions [format %.3f [microns [lindex $stripe 2]]]
        }
      }
      if {![llength $positions]} {
        error "the top has no $layer stripe of $net over $instance_name"
      }
      dict set stripe_count $net $layer [llength $positions]
      lappend lines [format "%s %s stripes at %s um: %s" $net $layer [dict get {M8 y M9 x} $layer] \
        [join [lsort -real $positions] ", "]]
    }
  }

  # M8, M9 and via stacks
  # The tile's own grid stays as routed. The connections use the top's cut pitches.
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name tile -existing
  define_pdn_grid -name top -voltage_domains CORE -pins M9
  # pdngen wants a stripe's offset inside the core, so the stripes of a net and layer go in as one evenly spaced set.
  foreach net {VDD VSS} {
    foreach layer {M8 M9} {
      set centres {}
      set widths {}
      foreach stripe $stripes {
        if {[lindex $stripe 0] eq $net && [lindex $stripe 1] eq $layer} {
          lappend centres [lindex $stripe 2]
          lappend widths [lindex $stripe 3]
        }
      }
      set centres [lsort -integer $centres]
      set widths [lsort -unique $widths]
      set pitch [expr {[llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : $tile_width}]
      for {set k 1} {$k < [llength $centres]} {incr k} {
        if {abs([lindex $centres $k] - [lindex $centres [expr {$k - 1}]] - $pitch) > 1} {
          error "the $layer stripes of $net over $instance_name are not evenly spaced"
        }
      }
      if {[llength $widths] != 1} {
        error "the $layer stripes of $net over $instance_name differ in width"
      }
      set edge [expr {$layer eq "M8" ? [$core yMin] : [$core xMin]}]
      add_pdn_stripe -grid top -layer $layer -width [microns $widths] -nets $net \
        -offset [microns [expr {[lindex $centres 0] - $edge}]] -pitch [microns $pitch] \
        -number_of_straps [llength $centres] -extend_to_boundary -allow_out_of_core
    }
  }
  add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
  pdngen

  # Landings
  # Every M8 stripe must meet every M5 strap of its net in a via stack, as in the top.
  set m5 [$tech findLayer M5]
  set m8 [$tech findLayer M8]
  foreach net {VDD VSS} {
    set straps 0
    set landings 0
    set upper 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $m5} {
            incr straps
          }
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} continue
        if {[$via getBottomLayer] eq $m5} {
          incr landings
        } elseif {[$via getBottomLayer] eq $m8} {
          incr upper
        }
      }
    }
    set expected [expr {$straps * [dict get $stripe_count $net M8]}]
    lappend lines "$net via stacks: $landings on $straps M5 straps (expected $expected),\
      $upper M8 to M9 via arrays"
    if {$landings != $expected} {
      error "$net has $landings via stacks on its M5 straps, expected $expected"
    }
    if {$upper != [dict get $stripe_count $net M8] * [dict get $stripe_count $net M9]} {
      error "$net has $upper M8 to M9 via arrays, expected one at every stripe crossing"
    }
  }

  # Supply pins
  # The solver feeds a net at its pins, and only the M9 stripes are fed. The tile's M5 pins stay as straps.
  foreach net {VDD VSS} {
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        foreach pin_box [$pin getBoxes] {
          if {[[$pin_box getTechLayer] getName] ne "M9"} {
            odb::dbBPin_destroy $pin
            break
          }
        }
      }
    }
  }
  write_db [file join $result_dir pcu_tile_flat.odb]

  # Power at the sign-off run's corner
  foreach library $libraries {
    if {[string match asap7sc7p5t_* [file tail $library]] && ![string match *_TT_* [file tail $library]]} {
      error "$library is not a typical-corner library"
    }
    read_liberty $library
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $tile_spef

  # Workload activity
  # The activity file of the sign-off bench run sets its values in a namespace of its own.
  namespace eval ::so {}
  source $activity
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated -1
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source eq "unannotated"} {
        set unannotated $count
      } else {
        incr annotated $count
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed activity annotation line '$line'"
    }
  }
  if {$unannotated < 0 || $annotated == 0} {
    error "no activity annotated from $activity:\n$annotation"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  set total_power [lindex [sta::design_power [sta::cmd_scene]] 3]
  lappend lines [format "Power: %.2f mW at TT, with %.1f%% of %d pins annotated from %s" \
    [expr {$total_power * 1e3}] $annotated_pct [expr {$annotated + $unannotated}] $activity]
  if {$annotated_pct < $min_annotated} {
    error [format "only %.1f%% of pins have workload activity, against %s%%: the activity file does not match\
      this netlist" $annotated_pct $min_annotated]
  }

  # Layer resistance
  # The platform gives M8 and M9 no resistance. These are the values of the top's final stage.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Flat analysis
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net {VDD VSS} {
    set voltage_file [file join $result_dir $net.voltage.csv]
    file delete -force $voltage_file
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltage_file
    dict set flat $net [worst_terminal $voltage_file $net $supply]
  }

  # Top's stack alone
  # With the tile's own layers made nearly ideal, every cell sees the voltage of the M5 straps, so the worst cell
  # shows the drop from the M9 stripes down to the landings. The values are far below the tile's own.
  foreach layer {M1 M2 M3 M4 M5} {
    set_layer_rc -layer $layer -resistance 1e-6
  }
  foreach layer {V1 V2 V3 V4} {
    set_layer_rc -via $layer -resistance 1e-6
  }
  foreach net {VDD VSS} {
    set voltage_file [file join $result_dir $net.stack.voltage.csv]
    file delete -force $voltage_file
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltage_file
    dict set stack $net [worst_terminal $voltage_file $net $supply]
  }

  # Tile sign-off run
  set stream [open $signoff_report]
  set report [json::json2dict [read $stream]]
  close $stream
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      set text [dict get $item text]
      if {![regexp {^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)} $text \
          -> pct mv where x y]} {
        error "unparsed sign-off IR item '$text'"
      }
      dict set tile_run $net [list $pct $mv $where $x $y]
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $tile_run $net]} {
      error "$signoff_report has no IR drop of $net"
    }
    # Both runs must use one supply: the sign-off figures give theirs as millivolts over percent.
    lassign [dict get $tile_run $net] pct mv
    set signoff_supply [expr {$mv / $pct / 10.0}]
    if {abs($signoff_supply - $supply) > 0.01 * $supply} {
      error [format "the sign-off IR run of %s used %.3f V, and this run %.3f V" $net $signoff_supply $supply]
    }
  }
  set signed_off_odb "a tile database that its inputs do not name"
  dict for {input hash} [dict get $report inputs] {
    if {[file tail $input] eq "6_final.odb"} {
      set own_hash [lindex [exec sha256sum $tile_odb] 0]
      set signed_off_odb [expr {$hash eq $own_hash ? "this tile database" : "another tile database than this one"}]
    }
  }

  # Figures
  set layout "%-4s %9s %8s %9s %8s %9s %9s %8s  %s"
  set table [list [format $layout Net "Flat mV" "Flat %" "Tile mV" "Tile %" "Diff mV" "Stack mV" "Limit %" Result]]
  set places {}
  foreach net {VDD VSS} {
    lassign [dict get $flat $net] drop where x y
    lassign [dict get $tile_run $net] tile_pct tile_mv tile_where tile_x tile_y
    set flat_mv [expr {$drop * 1e3}]
    set flat_pct [expr {100.0 * $drop / $supply}]
    set verdict [expr {$flat_pct > $limit_pct ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    lappend table [format $layout $net [format %.2f $flat_mv] [format %.3f $flat_pct] [format %.2f $tile_mv] \
      [format %.3f $tile_pct] [format %+.2f [expr {$flat_mv - $tile_mv}]] \
      [format %.2f [expr {[lindex [dict get $stack $net] 0] * 1e3}]] [format %.1f $limit_pct] $verdict]
    lappend places [format "%s flat: %s at (%.2f, %.2f)" $net $where $x $y] \
      [format "%s tile run: %s at (%.2f, %.2f)" $net $tile_where $tile_x $tile_y]
  }
  set header [list \
    "Flat IR drop of pcu_tile under the top's grid, over $instance_name ($orientation at $origin um in the top)" \
    "" \
    "Tile: $tile_odb ([clock format [file mtime $tile_odb] -format {%Y-%m-%d %H:%M}])" \
    "Top grid: $top_odb" \
    "Tile run: $signoff_report ([clock format [file mtime $signoff_report] -format {%Y-%m-%d %H:%M}]),\
      made on $signed_off_odb" \
    [format "Supply %.2f V at TT, fed along the M9 stripes; limit %.1f%% = tile %.1f%% + top %.1f%%" \
      $supply $limit_pct $tile_share $top_share] \
    ""]
  set notes [concat [list "" \
    "Diff is the flat drop less the tile run's. Stack is the drop from M9 down to the M5 landings alone, with the" \
    "tile's own layers made ideal." \
    "" \
    "Worst cells, in tile coordinates (um):"] $places]
  set lines [concat $header $table $notes [list ""] $lines]
} message]

if {$status} {
  puts stderr "Error: $message"
  lappend lines "" "Error: [lindex [split $message \n] 0] (see flat_ir.log)"
  incr failed
}

lappend lines "" "Run time [expr {[clock seconds] - $started}] s" \
  [expr {$failed ? ($status ? "FLAT IR ERROR" : "FLAT IR FAIL") : "FLAT IR PASS"}]
set stream [open $summary_path w]
puts $stream [join $lines \n]
close $stream
puts "\n[join $lines \n]"
exit [expr {$failed ? 1 : 0}]
