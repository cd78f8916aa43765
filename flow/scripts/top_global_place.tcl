# After the top's global placement: scan chains, then the missing port buffers
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/port_buffers.tcl
