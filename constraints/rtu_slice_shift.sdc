# Node slice, scan shift
set constraint_mode shift
source [file join [file dirname [info script]] rtu_slice.sdc]
