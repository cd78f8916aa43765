# DEF and netlist of one stage's database, for tools that can't read the database
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(FLOW_STAGE).def
if {[string match 3_* $::env(FLOW_STAGE)]} {
  write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/$::env(FLOW_STAGE).v
}
