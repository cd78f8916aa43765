# Node slice, timing views, 1 GHz grade
set constraint_mode view
source [file join [file dirname [info script]] rtu_slice.sdc]
