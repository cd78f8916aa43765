# Node slice, functional mode, 1 GHz grade
set constraint_mode func
source [file join [file dirname [info script]] rtu_slice.sdc]
