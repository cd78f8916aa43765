# After the top's global placement: scan chains, then the missing port
# buffers and the delay at the root of scan_en
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/port_buffers.tcl
