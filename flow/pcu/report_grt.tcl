# Timing, transitions and clock arrivals of the top with the global route's parasitics
# Run by make top-grt after the global route: the flow's own repair after global route is skipped, so this is the
# first look at the routed estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "\n=== Worst paths"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

puts "\n=== Transitions and loads"
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_violators.rpt
set count 0
set report [open $::env(REPORTS_DIR)/5_1_grt_violators.rpt]
while {[gets $report line] >= 0} { if {[string match *VIOLATED* $line]} { incr count } }
close $report
puts "pins over the transition or load limit: $count (5_1_grt_violators.rpt)"

# Clock arrival at SS of each kind of clk sink, the tiles counted with their own insertion
puts "\n=== Clock arrivals at SS (ps)"
set tile_insertion 211.0
set kinds [dict create]
foreach cell [all_registers -clock [get_clocks clk] -edge_triggered] {
    set ref [get_property $cell ref_name]
    if {[string match SDFH* $ref]} {
        dict lappend kinds "clk registers" [get_property [get_pins "[get_full_name $cell]/CLK"] arrival_max_rise]
    } elseif {$ref eq "pcu_tile"} {
        dict lappend kinds "tile clock pins + insertion" \
            [expr {[get_property [get_pins "[get_full_name $cell]/clk"] arrival_max_rise] + $tile_insertion}]
    }
}
foreach cell [all_registers -clock [get_clocks axi_clk] -edge_triggered] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
        dict lappend kinds "axi_clk registers" [get_property [get_pins "[get_full_name $cell]/CLK"] arrival_max_rise]
    }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "direction == input"] {
    if {[string match *clk [get_full_name $pin]]} {
        dict lappend kinds "FIFO macro clock pins" [get_property $pin arrival_max_rise]
    }
}
dict for {kind values} $kinds {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "%-28s %6d  min %7.1f  mean %7.1f  max %7.1f" $kind [llength $values] [lindex $values 0] \
        [expr {$sum / [llength $values]}] [lindex $values end]]
}
