# Global route settings of the top
# Over the tiles only M6 and M7 are free, and the spine between the rows carries the issue word and the
# configuration bus. The stock adjustment of 0.25 on every layer left the spine's M6 over capacity, while M6 over the
# rows stayed below a quarter full, so M6 and M7 keep more of their tracks and the router may move the issue word's
# wires over the rows.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Clock nets on M4 to M7, where the clock tree's estimate puts them (M5, flow/pcu/layer_rc.tcl); the flow does not
# read MIN_CLK_ROUTING_LAYER. On the first routed top 14.0 of the clock nets' 32.2 mm of wire lay on M2 and M3, but
# only 2.1 mm of it in segments longer than 5 um; the rest lies in shorter pieces. With this setting the
# second routed top had 1.7 mm of such segments, and its clk registers still spread over 496 ps at SS with the routed
# parasitics against 564 ps (run top_route_2), so the layers are not what spreads the routed tree.
set_routing_layers -clock M4-M7

# Timing-driven: the worst 10% of the nets by slack get the tracks first in the congestion rounds. Long nets across
# the spine otherwise took whichever detour the rip-up order left them. On top_route_10 the ECO repaired
# u_tile0/out_valid to a u_sout1 entry gate to +20 ps on the extracted top, and the new route put it at -145.8 ps.
if {[string first -critical_nets_percentage $::env(GLOBAL_ROUTE_ARGS)] < 0} {
    append ::env(GLOBAL_ROUTE_ARGS) " -critical_nets_percentage 10"
}

# Resistance-aware: long nets get the upper layers. On top_route_10's routed top the repair's repeaters sat on nets
# that the router had taken round the tiles on M2 to M5 at 1.5 to 3 times the resistance that the repair planned
# with, and a probe of a new global route with this option alone left 300 pins over the slew limit against 698
# with the global route's parasitics (run top_route_11).
if {[string first -resistance_aware $::env(GLOBAL_ROUTE_ARGS)] < 0} {
    append ::env(GLOBAL_ROUTE_ARGS) " -resistance_aware"
}

source [file join [file dirname [info script]] legalize.tcl]


# Clock nets first, with TOP_CLOCK_FIRST=1 (flow/pcu/clock_first.tcl)
if {[info exists ::env(TOP_CLOCK_FIRST)] && $::env(TOP_CLOCK_FIRST)} {
    source [file join [file dirname [info script]] clock_first.tcl]
}
