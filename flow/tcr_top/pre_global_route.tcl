# Steps between the clock tree and global route
source [file join [file dirname [info script]] raw_trace.tcl]
source [file join [file dirname [info script]] long_wires.tcl]
source [file join [file dirname [info script]] strip_layers.tcl]
