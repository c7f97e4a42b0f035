# Before detailed placement: repair buffers join the band they lie in
source [file join [file dirname [info script]] bands.tcl]
join_bands
