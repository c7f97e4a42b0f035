# After global placement: port buffers released, then the scan chains stitched by location
source [file join [file dirname [info script]] release_port_buffers.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
