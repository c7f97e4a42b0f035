# Top scan chains, stitched once the flops have a place
# Chain k runs from scan_in[k] through chain k mod 2 of tile k/2, then through its share of the top's flops to
# scan_out[k]. The axi_clk flops end one chain, behind a lockup latch after its clk flops.
source $::env(SCAN_TCL)

set block [ord::get_db_block]

# axi_clk flops, found by following the clock from its port through buffers and clock gates
set axi_flops {}
set nets [list [[$block findBTerm s_axi_aclk] getNet]]
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend axi_flops $inst
        } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        } else {
            error "scan: axi_clk reaches [$inst getName] ($master)"
        }
    }
}
if {![llength $axi_flops]} { error "scan: no flop on axi_clk" }

set core_flops {}
foreach flop [scan_flops] {
    if {$flop ni $axi_flops} { lappend core_flops $flop }
}

# Slices of the clk flops, west to east, go to the chains in the order of their tiles' columns
set ordered [scan_order $core_flops 5.4]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst "u_tile[expr {$chain / 2}]"]
    if {$tile eq "NULL"} { error "scan: no instance u_tile[expr {$chain / 2}]" }
    set box [$tile getBBox]
    lappend chains [list $chain [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set chains [lsort -integer -index 1 [lsort -integer -index 0 $chains]]
set count [llength $ordered]
set slices [dict create]
set index 0
foreach entry $chains {
    set chain [lindex $entry 0]
    dict set slices $chain [lrange $ordered [expr {$index * $count / 16}] [expr {($index + 1) * $count / 16 - 1}]]
    incr index
}

# The axi_clk segment ends the chain whose slice ends nearest to it
set axi_ordered [scan_order $axi_flops 5.4]
set sum_x 0
set sum_y 0
foreach flop $axi_flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set axi_x [expr {$sum_x / [llength $axi_flops]}]
set axi_y [expr {$sum_y / [llength $axi_flops]}]
set axi_chain ""
set best 0
dict for {chain slice} $slices {
    lassign [[lindex $slice end] getLocation] x y
    set distance [expr {abs($x - $axi_x) + abs($y - $axi_y)}]
    if {$axi_chain eq "" || $distance < $best} {
        set axi_chain $chain
        set best $distance
    }
}

# Chains
# The tile's scan input keeps the RTL's connection to the scan input port, so that every input of a tile is the same
# function as in the RTL and equivalence checking compares them all. The chain goes on from the tile's scan output
# through the top's flops to the scan output port. When the tile came after the top's flops, its scan inputs were
# driven by top flops, and 16 tile inputs differed from the synthesised netlist.
dict for {chain slice} $slices {
    set tile [$block findInst "u_tile[expr {$chain / 2}]"]
    set tile_in [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    if {[$tile_in getNet] eq "NULL"} { $tile_in connect [scan_port_net "scan_in\[$chain\]"] }

    set net [$tile_out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$tile getName]_scan_out_[expr {$chain % 2}]"]
        $tile_out connect $net
    }
    set net [scan_thread $slice $net]

    set axi_count 0
    if {$chain == $axi_chain} {
        # The lockup latch is open while clk is low, so the axi_clk flop after it takes a value that was launched
        # half a period earlier, whatever the skew between the two trees.
        set last [lindex $slice end]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_latch]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_latch_q]
        [$latch findITerm Q] connect $net
        lassign [$last getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        if {[$last getGroup] ne "NULL"} { [$last getGroup] addInst $latch }
        set net [scan_thread $axi_ordered $net]
        set axi_count [llength $axi_ordered]
    }

    # The chain's port buffer stands at its port on the south edge. Placed in the spine, it drove up to 230 um of
    # wire to the port, at up to 435 ps of transition (run top_grt_3).
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    scan_end $net "scan_out\[$chain\]" [$box xMin] [[$block getCoreArea] yMin]
    utl::info FLW 904 "scan: chain $chain runs through [$tile getName] chain [expr {$chain % 2}], then\
        [llength $slice] clk flops and $axi_count axi_clk flops"
}
