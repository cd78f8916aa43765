# Timing of a placed or routed level in one mode, worst paths and cell counts
#
# The flow places and repairs with scan_en free; here each mode is timed as
# sign-off times it, from the level's own SDC for that mode (FLOW_MODE).
# Before the tree (FLOW_STAGE 3_place) clocks are ideal and wires estimated;
# on the final database clocks are propagated and wires extracted. The
# derates and the uncertainty come from the SDC.

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
set routed [expr {$stage ne "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built $routed
read_sdc $::env(FLOW_MODE_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$routed} {
  set_propagated_clock [all_clocks]
  # The kit has one set of extraction rules, read at each corner
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}
set mode $::env(FLOW_MODE)
set prefix [expr {$routed ? "route" : "place"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${prefix}_timing_$mode.rpt w]
set summary [open $::env(REPORTS_DIR)/${prefix}_summary_$mode.txt w]

# Cells by kind and threshold voltage, without taps and fill
set count [dict create cells 0 flops 0 clock_gates 0 buffers 0 hold_buffers 0 macros 0 SLVT 0 LVT 0 RVT 0 barred 0]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    dict incr count macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  dict incr count cells
  # Hold repair names its buffers hold<N>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr count hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  foreach {pattern kind} {SDF* flops DFF* flops ICG* clock_gates BUF* buffers} {
    if {[string match $pattern $name]} {
      dict incr count $kind
    }
  }
  # Cells that repair may not use; the scan flops and clock gates are placed on purpose
  if {[regexp {x1p|xp|^DFFHQx4|^DFFLQ} $name]} {
    dict incr count barred
  }
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $name]} {
      dict incr count $vt
      break
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

# Slack figures in ps
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]

puts $summary "level $::env(DESIGN_NAME)"
puts $summary "mode $mode"
puts $summary [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach key {cells flops clock_gates buffers hold_buffers macros barred} {
  puts $summary "$key [dict get $count $key]"
}
foreach vt {SLVT LVT RVT} {
  puts $summary [format "%s_pct %.1f" $vt [expr {100.0 * [dict get $count $vt] / max(1, [dict get $count cells])}]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary "setup_failing_endpoints $failing"
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
close $summary

# Worst paths: one per endpoint, with the cells between the launching
# register or port and the endpoint
proc path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {$cell ne ""} {
        lappend cells [get_property $cell ref_name]
      }
    }
  }
  return $cells
}

puts $report "Timing of $::env(DESIGN_NAME) at $stage, $mode mode, slow corner, [expr {$routed ? "propagated clocks, extracted wires" : "ideal clocks"}]"
puts $report [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold at the fast corner %.1f ps" \
  $setup_wns $setup_tns $failing $hold_wns]
puts $report ""
puts $report [format "%8s  %6s  %7s  %-12s  %s" slack_ps levels buffers group "startpoint -> endpoint"]
set worst [find_timing_paths -path_delay max -corner slow -group_path_count 30 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end $worst {
  set cells [path_cells $path_end]
  set buffers [llength [lsearch -all -regexp $cells {^(BUF|INV|HB)}]]
  puts $report [format "%8.1f  %6d  %7d  %-12s  %s -> %s" \
    [get_property $path_end slack] [llength $cells] $buffers [$path_end path_group_name] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Parent-fetch loop: every edge that this level holds must close in one cycle
# for issue to re-issue to stay at 7 cycles
set loop_edges [dict create \
  rtu_top {
    "0-1 scheduler issue to channel register" {-through {get_pins u_sched/req_*}}
    "1-2 channel register to slice request register" {-through {get_pins u_slice*/req_*}}
    "4-5 slice read data to return register" {-through {get_pins u_slice*/ret_*}}
    "5-6 return register to ray table" {-through {get_pins u_sched/ret_*}}
  } \
  rtu_slice {
    "2-3 request register to SRAM" {-to {get_pins -hierarchical *u_macro/addr_in*}}
    "3-4 SRAM to read-data register" {-through {get_pins -hierarchical *u_macro/rd_out*}}
    "4 read-data register to return port" {-to {get_ports ret_*}}
  } \
  rtu_sched {
    "5-6 return port to ray table" {-from {get_ports ret_*}}
    "6-7 ray table to issue register" {-to {get_ports req_*}}
  }]
if {[dict exists $loop_edges $::env(DESIGN_NAME)]} {
  puts $report ""
  puts $report "Parent-fetch loop edges held by this level (worst slack, ps)"
  dict for {edge query} [dict get $loop_edges $::env(DESIGN_NAME)] {
    lassign $query option objects
    set ends [find_timing_paths -path_delay max -corner slow $option [eval $objects] -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $report [format "%8s  %s (no path found)" - $edge]
    } else {
      puts $report [format "%8.1f  %s" [get_property [lindex $ends 0] slack] $edge]
    }
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $::env(REPORTS_DIR)/${prefix}_timing_$mode.rpt
if {$routed} {
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $::env(REPORTS_DIR)/${prefix}_timing_$mode.rpt
  report_clock_skew >> $::env(REPORTS_DIR)/${prefix}_timing_$mode.rpt
}
