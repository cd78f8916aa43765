# Ray traversal unit top, layout flow
set constraint_mode flow
source [file join [file dirname [info script]] rtu_top.sdc]
