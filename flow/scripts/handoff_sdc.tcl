# One mode's constraints as the timer holds them on the final layout, written
# out so that they read without the project's scripts

source [file join [file dirname [info script]] handoff_libs.tcl]

define_corners slow fast
foreach corner {slow fast} {
  read_corner_libraries $corner
}
read_db $::env(HANDOFF_FINAL)/6_final.odb

# The kit has one set of extraction rules, read at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_FINAL)/6_final.spef
}

# The port budgets count from the registers' mean clock arrival on this
# layout. The written file keeps the register that the mode file chose as
# each delay's reference pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
