# Ray traversal unit top, layout flow, 1 GHz grade
set constraint_mode flow
source [file join [file dirname [info script]] rtu_top.sdc]

# scan_en at the shift period
# scan_en is left free here so that the shift paths get hold repair, but it
# only switches in a scan test, between cycles of the 10 ns test clock, and
# both sign-off modes hold it constant. Its paths are bounded by that period
# less the 40% of it that the scan ports leave outside, in place of the
# functional period, so that repair builds no fast tree for it.
set shift_period 10000
set_max_delay [expr {0.60 * $shift_period}] -from [get_ports scan_en]
