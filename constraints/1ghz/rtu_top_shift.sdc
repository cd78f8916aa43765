# Ray traversal unit top, scan shift, 1 GHz grade
set constraint_mode shift
source [file join [file dirname [info script]] rtu_top.sdc]
