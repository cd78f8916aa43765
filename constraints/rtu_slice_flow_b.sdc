# Node slice, layout flow, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_slice_flow.sdc]
