# Layer parasitics for every stage of the top

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M7, and the platform's clock wire (51 ohm/um) is far above M5's 19
set_wire_rc -clock -layer M5

# Signal wires before global route. The platform's estimate (32 ohm/um) is that of the lower layers, and with it the
# placement's repair cut every net that crosses the array into pieces of about 70 um. Those repeaters can stand only
# in the channels and the spine, since the tiles take no top cells, and the 5,223 of them on the placed top pulled the
# pass-through, result and cross-lane wires into the channel mouths, where global route overflowed
# (runs/top_grt_3.rst). Over the tiles only M6 and M7 are free. An estimate on M6 and M7 alone (12 ohm/um) left the
# placement with 3,936 repeaters, but the router put much of the long wire in the channels, the spine and the bands on
# M2 to M5, and with the global route's parasitics the top missed setup by 391 ps and had 4,865 slew and load
# violations (runs/top_grt_3.rst). The estimate therefore averages M4 and M6 for horizontal wire and M5 and M7 for
# vertical wire. Global route replaces it with each net's own layers.
set_wire_rc -signal -layers {M4 M5 M6 M7}
