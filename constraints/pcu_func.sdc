# pcu functional mode (ps, fF)

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# axi_clk
# Written as exactly twice the core period with edges aligned, because 425 MHz would round away from half of clk.
create_clock -name axi_clk -period 2352 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Scan enable
# Sign-off holds scan_en low in this mode. The implementation flow leaves it free, so that hold repair also sees the
# shift paths through the scan muxes and clock gates.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Vector and scalar links
set link_inputs [get_ports {vin*_data* vin*_valid sin*_data* sin*_valid}]
set_input_delay {*}$core -min 0 $link_inputs
set_input_delay {*}$core -max 530 $link_inputs
set link_outputs [get_ports {vout_data* vout_valid sout*_data* sout*_valid}]
set_output_delay {*}$core -min 0 $link_outputs
set_output_delay {*}$core -max 530 $link_outputs

# Link credits
set credit_inputs [get_ports {vout_credit sout*_credit}]
set_input_delay {*}$core -min 0 $credit_inputs
set_input_delay {*}$core -max 590 $credit_inputs
set credit_outputs [get_ports {vin*_credit sin*_credit}]
set_output_delay {*}$core -min 0 $credit_outputs
set_output_delay {*}$core -max 590 $credit_outputs

# Pass-through, credit included
set pass_inputs [get_ports {pt_in_data* pt_in_valid pt_out_credit}]
set_input_delay {*}$core -min 0 $pass_inputs
set_input_delay {*}$core -max 470 $pass_inputs
set pass_outputs [get_ports {pt_out_data* pt_out_valid pt_in_credit}]
set_output_delay {*}$core -min 0 $pass_outputs
set_output_delay {*}$core -max 470 $pass_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 $control_inputs
set_input_delay {*}$core -max 530 $control_inputs
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 530 [get_ports scan_out*]
# scan_en changes only in shift, where it has 5,000 ps of a 10 ns cycle. The flow times it in this mode for hold
# repair, and gives it the same 5,000 ps to a register here (1,176 - 5,000 = -3,824 ps of input delay). At the
# functional budget of 530 ps its buffer tree to 6,656 flops alone failed setup by 390 ps.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max -3824 [get_ports scan_en]
}

# AXI4-Lite
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -min 0 $axi_inputs
set_input_delay {*}$axi -max 1180 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi -min 0 $axi_outputs
set_output_delay {*}$axi -max 1180 $axi_outputs
