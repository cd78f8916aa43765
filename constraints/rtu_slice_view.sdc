# Node slice, timing views
set constraint_mode view
source [file join [file dirname [info script]] rtu_slice.sdc]
