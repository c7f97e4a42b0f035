# pcu scan shift mode (ps, fF)

# clk and axi_clk
# Both clocks come from the tester at 100 MHz in this mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Scan enable
# Held high so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limit on every pin, the cells' own 320 ps. The tile's timing view gives its input pins none, so without
# this no check times the transitions that the top delivers to the tiles; the tile was closed with a BUFx2 at each
# input, and each input pin feeds cells of the same 320 ps limit.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The FIFO macro has only a typical view, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Core ports
set core_inputs [get_ports {vin*_data* vin*_valid sin*_data* sin*_valid vout_credit sout*_credit pt_in_data*
    pt_in_valid pt_out_credit rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 5000 $core_inputs
set core_outputs [get_ports {vin*_credit sin*_credit vout_data* vout_valid sout*_data* sout*_valid pt_out_data*
    pt_out_valid pt_in_credit scan_out*}]
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 5000 $core_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -min 0 $axi_inputs
set_input_delay {*}$axi -max 5000 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi -min 0 $axi_outputs
set_output_delay {*}$axi -max 5000 $axi_outputs
