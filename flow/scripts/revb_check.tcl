# Revision-B timing and limits of the ECO's final database at one corner, in one mode

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set label "$::env(DESIGN_NAME) $mode $corner"
set clock_limit 80

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics before and after the constraints, which measure the tree's
# mean arrival when they are read
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "revb_check $label: FAIL no report of the parasitics' annotation"
  exit 1
}

# Slew violators on the tree (limits of 80 ps and under) and on data
with_output_to_variable text {report_check_types -max_slew -violators}
set clock_pins 0
set data_pins 0
foreach line [split $text "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    if {[lindex $line 1] <= $clock_limit} {
      incr clock_pins
    } else {
      incr data_pins
    }
  }
}
with_output_to_variable text {report_check_types -max_capacitance -violators}
set capacitance [regexp -all {VIOLATED} $text]

set setup [worst_slack -max]
set hold [worst_slack -min]
set misses {}
if {$bare + $partial > 0} {
  lappend misses "$bare drivers without parasitics and $partial in part"
}
if {$setup < 0} {
  lappend misses "setup"
}
if {$hold < 0} {
  lappend misses "hold"
}
if {$clock_pins + $data_pins + $capacitance > 0} {
  lappend misses "limits"
}
set figures [format "setup %.1f ps, hold %.1f ps, %d clock and %d data pins over their slew limit,\
  %d capacitance violators" $setup $hold $clock_pins $data_pins $capacitance]
report_checks -path_delay min_max -fields {slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/revb_check_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/revb_check_${mode}_$corner.rpt
if {[llength $misses] > 0} {
  puts "revb_check $label: FAIL [join $misses {, }]; $figures"
  exit 1
}
puts "revb_check $label: PASS $figures"
