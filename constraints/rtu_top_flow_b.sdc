# Ray traversal unit top, layout flow, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_top_flow.sdc]
