# pcu_tile scan shift mode (ps, fF)

# clk from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held high for the whole shift, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set scan_delay 5000
source [file join [file dirname [info script]] pcu_tile_ports.sdc]
