source [file dirname [info script]]/revb_repair.tcl
source [file dirname [info script]]/global_route.tcl
