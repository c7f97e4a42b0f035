# Top after clock tree synthesis

# Port budgets follow the tree: read the constraints again now that the registers' clock arrival is known
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_max_transition 320 [current_design]

# Long tree nets
# Global route detours a long net of the tree where the spine is crowded, and its delay then grows most: a BUFx24
# driving 13 leaf buffers over 361 um of wire came out 171 ps later after global route, and the leaf buffers behind it
# saw 867 ps of transition (run top_route_3).
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# axi_clk balance
# The two trees are built apart, and the 100 axi_clk flops get a fraction of the clk tree's insertion. Buffers go in at
# the axi_clk root, one at a time, until its flops' mean arrival is within one buffer of the clk flops'.
proc ::mean_flop_arrival {clock} {
    set sum 0.0
    set count 0
    foreach flop [all_registers -clock [get_clocks $clock] -edge_triggered] {
        if {![string match SDFH* [get_property $flop ref_name]]} { continue }
        set pin [get_pins "[get_full_name $flop]/CLK"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { error "balance: no scan flop on $clock" }
    return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
set root_net [[[ord::get_db_block] findBTerm s_axi_aclk] getNet]
set root [get_nets [$root_net getName]]
set added 0
while 1 {
    set gap [expr {[mean_flop_arrival clk] - [mean_flop_arrival axi_clk]}]
    if {$gap < 25.0} { break }
    if {$added == 100} { error "balance: axi_clk still $gap ps early after $added buffers" }
    insert_buffer -net $root -buffer_cell BUFx2_ASAP7_75t_L -buffer_name axi_clk_delay_$added \
        -net_name axi_clk_delay_net_$added
    incr added
    estimate_parasitics -placement
}
utl::info FLW 920 [format "balance: %d buffers at the axi_clk root, axi_clk flops %.1f ps before the clk flops" $added $gap]

# Hold repair may use the kit's hold delay cells, which the platform's *xp* rule bars. The port registers and the
# FIFO macros' inputs each need 50 to 90 ps of hold delay at FF. With buffers alone hold repair placed 15,512 cells,
# whose nets crowded the global route over the tiles; with HB4xp67 a trial on the same tree needed 6,283.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
