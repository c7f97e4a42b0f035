# pcu_tile port drivers, loads and budgets, read by both modes after their clocks (ps, fF)

# Drivers and loads
# The abstract views are written without a driver, because write_timing_model adds its delay to every arc.
if {![info exists ::tile_abstract]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue word and configuration bus
set_input_delay {*}$outside -max 700 [get_ports {in_* cfg_*}]
set_input_delay {*}$outside -min 20 [get_ports {in_* cfg_*}]

# Reset and scan enable
set_input_delay {*}$outside -max 700 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n scan_en}]

# Cross-lane links
set_input_delay {*}$outside -max 500 [get_ports xlane_in*]
set_input_delay {*}$outside -min 20 [get_ports xlane_in*]
set_output_delay {*}$outside -max 891 [get_ports xlane_out*]
set_output_delay {*}$outside -min -20 [get_ports xlane_out*]

# Result words
set_output_delay {*}$outside -max 700 [get_ports out_*]
set_output_delay {*}$outside -min -20 [get_ports out_*]

# Scan chains
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
