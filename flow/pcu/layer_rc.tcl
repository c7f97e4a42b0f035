# Layer parasitics for every stage of the top

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M7, and the platform's clock wire (51 ohm/um) is far above M5's 19
set_wire_rc -clock -layer M5

# Signal wires before global route. The platform's estimate (32 ohm/um) is that of the lower layers, and with it the
# placement's repair cut every net that crosses the array into pieces of about 70 um. Those repeaters can stand only
# in the channels and the spine, since the tiles take no top cells, and the 5,223 of them on the placed top pulled the
# pass-through, result and cross-lane wires into the channel mouths, where global route overflowed
# (run top_grt_3). Over the tiles only M6 and M7 are free, so every long net of the top runs there: the estimate
# takes M6 for horizontal and M7 for vertical wire (12 ohm/um). The global route's parasitics then showed many nets
# slower than that, which the router puts on M2 to M5 in the spine and the channels (run top_grt_3). A trial that
# averaged M4 and M6, and M5 and M7, placed 4,903 repeaters instead of 3,936, most of them in the spine, whose
# overflow at the fifth global route iteration rose from 4,738 to 6,795 gcells (run top_grt_4). The estimate
# stays on M6 and M7, and the slews that the routed parasitics show are left to a repair on the routed database.
# Global route replaces it with each net's own layers.
set_wire_rc -signal -layers {M6 M7}
