# Node slice, functional mode
set constraint_mode func
source [file join [file dirname [info script]] rtu_slice.sdc]
