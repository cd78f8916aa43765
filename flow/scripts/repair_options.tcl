# Timing repair with the options that the tool's make include adds
# (FLOW_REPAIR_ARGS), in every stage that repairs after this is sourced
if {[info commands ::flow_repair_timing] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing {*}$::env(FLOW_REPAIR_ARGS) {*}$args
  }
}
