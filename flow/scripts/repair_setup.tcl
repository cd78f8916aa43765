# Setup repair in functional mode, after detailed placement
#
# The flow's SDC leaves scan_en free, so that shift paths get hold repair
# after the clock tree, but it also times scan_en and the scan ports at the
# functional period, which only shift mode uses (at 10 ns). The functional SDC
# is read over it here, holding scan_en low as sign-off's functional mode
# does, so that repair spends no buffers on shift-only paths. Later stages
# read the flow's SDC again.

# The stage's own session sets no cell restrictions, so repair gets the flow's
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(FLOW_FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
