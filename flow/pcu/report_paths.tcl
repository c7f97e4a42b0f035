# Worst placed path of each class of the top at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

proc worst {title args} {
    puts "\n=== $title"
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args]
    if {![llength $paths]} { error "no path for class: $title" }
    set path [lindex $paths 0]
    puts [format "slack %.1f ps, arrival %.1f ps" [sta::time_sta_ui [$path slack]] \
        [sta::time_sta_ui [$path data_arrival_time]]]
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
        {*}$args
}

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set tiles [get_cells -filter "ref_name == pcu_tile"]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

worst "FIFO read: macro to issue register" -from $macros -to [get_cells u_issue_register/*]
worst "FIFO read: issue register to the tiles" -from [get_cells u_issue_register/*] -to $tile_inputs
worst "Configuration bus to the tiles" -from [get_cells u_config/*] -to $tile_inputs
worst "Cross-lane, top-level wire" -from [get_pins u_tile*/xlane_out*] -to [get_pins u_tile*/xlane_in*]
worst "Result words to the output unit" -from $tile_outputs
worst "Pass-through stage 1 to stage 2" -from [get_cells u_passthrough/north_*] \
    -to [get_cells u_passthrough/pt_out_*]
worst "AXI4-Lite within axi_clk" -from [get_clocks axi_clk] -to [get_clocks axi_clk]
worst "clk to axi_clk" -from [get_clocks clk] -to [get_clocks axi_clk]
worst "axi_clk to clk" -from [get_clocks axi_clk] -to [get_clocks clk]
worst "Overall"

puts "\n=== Summary"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts "\n=== Failing setup endpoints"
report_check_types -max_delay -violators -format end
