# Timing view of the top at one corner and, at the slow corner, its abstract
#
# Each corner has a session of its own, as for the partitions' views. The
# SDC is the functional one without port drivers.

source [file join [file dirname [info script]] handoff_libs.tcl]

set corner $::env(FLOW_CORNER)
define_corners $corner
read_corner_libraries $corner
read_db $::env(HANDOFF_FINAL)/6_final.odb
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef -corner $corner $::env(HANDOFF_FINAL)/6_final.spef

set name $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${name}_$corner \
  $::env(HANDOFF_OUT)/${name}_[dict get $handoff_corners $corner].lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/$name.lef
}
