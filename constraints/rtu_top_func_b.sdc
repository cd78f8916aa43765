# Ray traversal unit top, functional mode, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_top_func.sdc]
