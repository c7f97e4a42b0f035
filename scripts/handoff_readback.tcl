# Hand-off netlist, constraints and parasitics of one level, read back together at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
