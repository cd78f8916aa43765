# Repair after the top's clock tree, on estimates from the extraction rules
source $::env(FLOW_ESTIMATE_TCL)
source [file dirname [info script]]/cts_repair.tcl
