# Node slice, scan shift, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_slice_shift.sdc]
