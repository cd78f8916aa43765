# Ray traversal unit top, scan shift, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_top_shift.sdc]
