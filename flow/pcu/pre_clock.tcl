# Before the clock tree
source [file join [file dirname [info script]] legalize.tcl]
