# Worst path of each class at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
# The routed tile is timed on its extracted parasitics, the placed one on estimates
if {[string match 6_* $::env(PATHS_DATABASE)]} {
  load_design $::env(PATHS_DATABASE) 6_final.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  load_design $::env(PATHS_DATABASE) 3_place.sdc
  estimate_parasitics -placement
}

set operands {*stage.operand[*}
set internal {*stage.fu.*_q*}
set classes [list \
  "FU first cycle" [get_cells $operands] [get_cells $internal] \
  "FU second cycle" [get_cells $internal] [all_registers] \
  "bank read" [get_cells {*bank.entries*}] [get_cells $operands] \
  "cross-lane in" [get_ports xlane_in*] [get_cells $operands] \
  "cross-lane out" [get_cells {*bank.xlane*}] [get_ports xlane_out*] \
  "issue word" [get_ports {in_* cfg_*}] [all_registers] \
  "result words" [all_registers] [get_ports out_*]]

set summary {}
foreach {class from to} $classes {
  set path [find_timing_paths -from $from -to $to -path_delay max -scenes slow]
  if {![llength $path]} {
    error "paths: no $class path"
  }
  lappend summary [format "%-16s %8.1f  %s -> %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "\n==== $class"
  report_checks -from $from -to $to -path_delay max -scenes slow -format full_clock_expanded -fields {fanout} -digits 1
}

puts "\n==== Worst slack (ps) by class, slow corner"
puts [join $summary \n]
report_wns
report_tns
