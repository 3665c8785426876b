source $::env(ECO_REPAIR_TCL)
source [file dirname [info script]]/route_repair.tcl
