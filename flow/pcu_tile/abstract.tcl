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
# wires, and every clock-to-output arc of the view came out 52 to 109 ps fast (runs/top_route_10.rst).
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
