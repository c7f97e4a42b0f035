# Tile abstract and timing view at one corner

set corner $::env(ABSTRACT_CORNER)
foreach library $::env([dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# The view must carry no input driver, because write_timing_model would add its delay to every arc
set ::tile_abstract 1

# A routed tile's arcs carry its clock tree, so the top sees its registers where they are clocked. The tree's
# insertion also goes into the view as its clock tree path, for the top's tree builder.
if {[string match 6_* $::env(ABSTRACT_DATABASE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TILE_FLOW_SDC)

# The extraction reaches the timer only through a SPEF read back. Extracted alone, it left 31,078 drivers without
# wires, and every clock-to-output arc of the view came out 52 to 109 ps fast (run top_route_10).
if {[string match 6_* $::env(ABSTRACT_DATABASE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ABSTRACT_DIR)/pcu_tile_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef

  # Drivers without wires, except the clock tree's dummy loads, which drive no net
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set counts 0
  set unannotated {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ } $line]} {
      incr counts
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      set pin [sta::find_pin $driver]
      if {$pin eq "NULL" || [$pin net] ne "NULL"} {
        lappend unannotated $driver
      }
    }
  }
  if {$counts != 2 || [llength $unannotated] > 0} {
    puts $report
    error "tile abstract: [llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
  }
} else {
  # Ideal clocks, so the clock nets get no estimate
  estimate_parasitics -placement
}

# The top applies the derates, so the view's arcs carry none
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name pcu_tile_$corner $::env(ABSTRACT_DIR)/pcu_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/pcu_tile.lef

# Each input pin gets the cells' transition limit. write_timing_model gives the view's inputs none, so neither the top's
# repair nor its sign-off saw the transitions that the top's long nets deliver to the tiles: up to 753 ps on
# top_route_11, and the repair of each ECO pass left them all (run top_route_12). The tile is closed with a BUFx2
# at each input (constraints/pcu_tile_ports.sdc), and each input pin feeds cells whose own limit is 320 ps.
proc ::limit_input_transitions {lib_file limit expected supplies} {
    set file [open $lib_file]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set limited 0
    set previous ""
    foreach line $lines {
        lappend out $line
        if {[regexp {^(\s*)direction : input;$} $line -> indent] && [regexp {^\s*pin\("([^"]+)"\)} $previous -> pin]
            && $pin ni $supplies} {
            lappend out "${indent}max_transition : $limit;"
            incr limited
        }
        if {[string trim $line] ne ""} { set previous $line }
    }
    if {$limited != $expected} {
        error "tile abstract: $limited input pins given a transition limit in $lib_file, the tile has $expected"
    }
    set file [open $lib_file w]
    puts -nonewline $file [join $out \n]
    close $file
    return $limited
}
set inputs 0
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    } elseif {[$bterm getIoType] eq "INPUT"} {
        incr inputs
    }
}
utl::info FLW 964 "tile abstract: [limit_input_transitions $::env(ABSTRACT_DIR)/pcu_tile_$corner.lib 320 $inputs $supplies]\
    input pins limited to 320 ps"
