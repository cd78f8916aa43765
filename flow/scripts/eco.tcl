# Last repairs on the routed database
#
# Reads the base variant's final database, extracts it at every corner, and
# mends only what ECO_STEPS names: clock buffers whose loads see a slow edge
# (clock_drive), hold below the margin (hold), slew and capacitance (design),
# and data inputs left without a port buffer (port_buffers). Cells that are
# new, resized or moved lose their wires, and the router puts them back
# around the rest. The result is this variant's 6_1_fill database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_ESTIMATE_TCL)]} {
  source $::env(FLOW_ESTIMATE_TCL)
}

set block [ord::get_db_block]
set steps $::env(ECO_STEPS)
set corners $::env(CORNERS)

proc extract_all {name} {
  global corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_state {label} {
  global corners
  foreach corner $corners {
    set setup [format %.1f [worst_slack -max -corner $corner]]
    set hold [format %.1f [worst_slack -min -corner $corner]]
    utl::info FLW 970 "$label $corner: setup $setup ps, hold $hold ps"
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Snapshot of the placement, to find what the repairs touch
extract_all 6_eco_before
report_state "before"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Clock buffers: a driver whose slowest load edge exceeds ECO_CLOCK_SLEW_PS
# at the slow corner takes the next stronger buffer of its threshold voltage.
# Its own input load grows, so the walk repeats until nothing changes.
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc stronger {master} {
  global ladder
  if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]_$flavor
}

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

if {"clock_drive" in $steps} {
  set limit $::env(ECO_CLOCK_SLEW_PS)
  for {set round 0} {$round < 4} {incr round} {
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set slew [load_slew $net]
      if {$slew <= $limit} {
        continue
      }
      set master [[$driver getMaster] getName]
      set next [stronger $master]
      if {$next eq ""} {
        utl::warn FLW 971 "[$net getName]: [format %.1f $slew] ps at its loads, and $master has no stronger buffer."
        continue
      }
      replace_cell [$driver getName] $next
      utl::info FLW 972 "[$net getName]: [format %.1f $slew] ps at its loads, [$driver getName] $master to $next."
      incr resized
    }
    if {$resized == 0} {
      break
    }
  }
}

# Data inputs without a buffer of their own, as after global placement
if {"port_buffers" in $steps} {
  source [file dirname [info script]]/input_buffers.tcl
}

# Slew and capacitance, then hold, on the extracted wires
if {"design" in $steps} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(FLOW_REPAIR_ARGS) -verbose
}

# Only new and changed cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Wires of every net on a changed cell, and of any that moved, are rerouted
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::info FLW 973 "[llength $changed] cells new or resized, $moved rerouted."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_all 6_eco_after
report_state "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
