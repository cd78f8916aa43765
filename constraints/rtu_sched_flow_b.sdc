# Ray scheduler, layout flow, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_sched_flow.sdc]
