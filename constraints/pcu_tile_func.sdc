# pcu_tile functional mode (ps, fF)

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional use holds scan_en low, so the flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set scan_delay 700
source [file join [file dirname [info script]] pcu_tile_ports.sdc]
