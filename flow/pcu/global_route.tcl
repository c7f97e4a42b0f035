# Global route settings of the top
# Over the tiles only M6 and M7 are free, and the spine between the rows carries the issue word and the
# configuration bus. The stock adjustment of 0.25 on every layer left the spine's M6 over capacity, while M6 over the
# rows stayed below a quarter full, so M6 and M7 keep more of their tracks and the router may move the issue word's
# wires over the rows.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Clock nets on M4 to M7, where the clock tree's estimate puts them (M5, flow/pcu/layer_rc.tcl). The flow does not
# read MIN_CLK_ROUTING_LAYER, and on the first routed top 14.0 of the clock nets' 32.2 mm of wire lay on M2 and M3 (46
# and 36 ohm/um against M5's 19). One leaf net of five flops took 207 ps at SS there, and the clk registers, balanced
# to within 20 ps on the estimate, arrived between 630 and 1,002 ps with the routed parasitics (runs/top_route_2.rst).
set_routing_layers -clock M4-M7

source [file join [file dirname [info script]] legalize.tcl]
