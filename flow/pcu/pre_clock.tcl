# Before the clock tree
source [file join [file dirname [info script]] legalize.tcl]

# Leaf clusters
# With the tree builder's default clusters (up to 20 sinks over up to 50 um), the routed top's leaf nets gave clock
# transitions up to 146 ps at TT against the specification's 60 ps, at 1,051 of 6,657 clock pins (runs/top_route_1.rst).
# Smaller clusters keep each leaf wire short when it is routed on the lower layers next to its sinks. The flow's clock
# tree step reads these when it builds the tree's arguments, after this hook.
set ::env(CTS_CLUSTER_SIZE) 12
set ::env(CTS_CLUSTER_DIAMETER) 25
