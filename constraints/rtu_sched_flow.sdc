# Ray scheduler, layout flow
set constraint_mode flow
source [file join [file dirname [info script]] rtu_sched.sdc]
