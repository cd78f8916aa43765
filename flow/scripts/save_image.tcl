# Picture of a level from its DEF: cells, macros, blockages, pins and any
# signal wires, without supplies and physical cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(FLOW_STAGE).def

# Without a window the picture needs its area, and the display settings go
# with the command
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -area $area -width $::env(FLOW_IMAGE_WIDTH) {*}$options $::env(FLOW_IMAGE)
