# Layer parasitics for every stage of the top

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M7, and the platform's clock wire (51 ohm/um) is far above M5's 19
set_wire_rc -clock -layer M5
