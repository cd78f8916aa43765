# Views of a routed partition for its parent: Liberty at one corner, and LEF
#
# Each corner has a session of its own, because with several corners loaded
# a fast view takes the slow clock-to-output. The SDC is the view mode's,
# without port drivers, which the model would add into every arc.

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Port budgets count from the tree's mean arrival, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
