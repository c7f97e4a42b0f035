# Global route settings of the top
# Over the tiles only M6 and M7 are free, and the spine between the rows carries the issue word and the
# configuration bus. The stock adjustment of 0.25 on every layer left the spine's M6 over capacity, while M6 over the
# rows stayed below a quarter full, so M6 and M7 keep more of their tracks and the router may move the issue word's
# wires over the rows.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

source [file join [file dirname [info script]] legalize.tcl]
