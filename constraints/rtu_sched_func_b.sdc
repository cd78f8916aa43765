# Ray scheduler, functional mode, revision B
set constraint_revision B
source [file join [file dirname [info script]] rtu_sched_func.sdc]
