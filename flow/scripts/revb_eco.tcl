# Revision-B ECO on a level's frozen final database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_start.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source_env_var_if_exists FLOW_ESTIMATE_TCL
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
set level $::env(DESIGN_NAME)

proc extract {name} {
  global corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc violators {kind corner} {
  with_output_to_variable text {report_check_types -$kind -violators -corner $corner}
  return [regexp -all {VIOLATED} $text]
}

proc measure {} {
  global corners
  set figures [dict create]
  foreach corner $corners {
    dict set figures $corner [dict create \
      setup [worst_slack -max -corner $corner] \
      hold [worst_slack -min -corner $corner] \
      slew [violators max_slew $corner] \
      capacitance [violators max_capacitance $corner]]
  }
  return $figures
}

proc report_figures {label figures} {
  dict for {corner values} $figures {
    dict with values {
      utl::info FLW 980 [format "%s %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violators" \
        $label $corner $setup $hold $slew $capacitance]
    }
  }
}

# The port budgets count from the tree's mean arrival, which the constraints
# measure when they are read, so the wires are extracted first. The
# measurement leaves stale models on the port nets: read them again after.
extract 6_revb_before
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_revb_before.spef
}
set before [measure]
report_figures before $before
report_check_types -max_slew -max_capacitance -violators
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Worst setup slack at the slow corner of each port's paths
proc port_slacks {} {
  global corners
  set slacks [dict create]
  foreach port [all_outputs] {
    set path [lindex [find_timing_paths -path_delay max -to $port -corner [lindex $corners 0]] 0]
    if {$path ne ""} {
      dict set slacks [get_full_name $port] [get_property $path slack]
    }
  }
  foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -path_delay max -from $port -corner [lindex $corners 0]] 0]
    if {$path ne ""} {
      dict set slacks [get_full_name $port] [get_property $path slack]
    }
  }
  return $slacks
}
set start_ports [port_slacks]

# The top was closed against the partitions' base views, so a partition's
# port paths must not get slower. Each port's external delay is raised by its
# slack less the setup margin, so that the setup repair wins back what the
# other repairs take from them. The written constraints are the revision's.
set port_lines {}
if {$::env(REVB_HOLD_PORTS)} {
  set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc]
  foreach line [split [read $sdc] "\n"] {
    if {![regexp {^set_(?:in|out)put_delay (\S+) .* -max .*\[get_ports \{([^\}]*)\}\]$} $line -> delay port]
        || ![dict exists $start_ports $port]} {
      continue
    }
    set slack [dict get $start_ports $port]
    if {$slack > $::env(REVB_SETUP_MARGIN)} {
      # With -add_delay the timer keeps the larger of two delays of one
      # reference, and the raised one would stay
      set line [string map {" -add_delay" ""} $line]
      lappend port_lines $line
      regsub {^(set_\S+) \S+ } $line "\\1 [expr {$delay + $slack - $::env(REVB_SETUP_MARGIN)}] " guard
      eval $guard
    }
  }
  close $sdc
  utl::info FLW 988 "[llength $port_lines] port delays raised to hold the port paths."
}

# Cells as sign-off counts them: in the rows and with signal pins, so
# neither fill, taps, macros nor partitions
proc counted {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Frozen objects: the clock nets with every pin on them, the cells on those
# nets (tree cells and sinks), macros and partitions, and the pins' shapes
proc frozen {} {
  global block
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName]
      dict set state cell:[$inst getName] [place_of $inst]
    }
    dict set state net:[$net getName] [lsort $pins]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set state macro:[$inst getName] [place_of $inst]
    }
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set state pin:[$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }
  return $state
}

proc check_frozen {start step} {
  set now [frozen]
  set changes {}
  dict for {key value} $start {
    if {![dict exists $now $key]} {
      lappend changes "$key removed"
    } elseif {[dict get $now $key] ne $value} {
      lappend changes "$key changed"
    }
  }
  dict for {key value} $now {
    if {![dict exists $start $key]} {
      lappend changes "$key added"
    }
  }
  if {[llength $changes] > 0} {
    utl::error FLW 981 "$step changed [llength $changes] frozen objects: [join [lrange $changes 0 9] {, }]"
  }
}

# Start state, fill taken out
remove_fillers
set start_frozen [frozen]
set start [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  dict set start [$inst getName] [place_of $inst]
  incr start_cells [counted $inst]
}
set budget [expr {int(floor($start_cells * $::env(REVB_BUDGET_PCT) / 100.0))}]

# Added, resized and removed cells against the start
proc changes {} {
  global block start
  set added 0
  set resized 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
      incr added [counted $inst]
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  dict for {name place} $start {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  return [list $added $resized $removed]
}

proc check_budget {step} {
  global budget start_cells
  lassign [changes] added resized removed
  set total [expr {$added + $resized + $removed}]
  if {$total > $budget} {
    utl::error FLW 982 "$step: $added cells added, $resized resized and $removed removed, over the budget of\
      $budget ($::env(REVB_BUDGET_PCT)% of $start_cells)."
  }
  return [list $added $resized $removed]
}

# The tree, its sinks and its nets are left out of every repair. The marks
# are taken off again before the database is written.
set held {}
dict for {key value} $start_frozen {
  set kind [lindex [split $key :] 0]
  set name [string range $key [string length $kind:] end]
  if {$kind eq "net"} {
    set object [$block findNet $name]
  } elseif {$kind eq "cell"} {
    set object [$block findInst $name]
  } else {
    continue
  }
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Slew and capacitance, then hold, on the extracted wires. The slew buffers
# land on some late paths, whose setup is won back by sizing alone, so that
# no logic changes.
repair_design -slew_margin $::env(REVB_SLEW_MARGIN) -cap_margin $::env(REVB_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -sequence {size vt_swap}
repair_timing -hold -hold_margin $::env(REVB_HOLD_MARGIN) -skip_cell_moves {*}$::env(FLOW_REPAIR_ARGS)
check_frozen $start_frozen repair
check_budget repair
foreach line $port_lines {
  eval $line
}

# Only new and resized cells move in legalisation
set repaired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [place_of $inst]} {
    dict set repaired $name [$inst getLocation]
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

# Moves of the start's cells, and of the new ones from where repair put them
set moved 0
set farthest 0.0
set farthest_new 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master start_x start_y
    set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($micron)}]
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  } elseif {[dict exists $repaired $name]} {
    lassign [dict get $repaired $name] repair_x repair_y
    set farthest_new [expr {max($farthest_new, (abs($x - $repair_x) + abs($y - $repair_y)) / double($micron))}]
  }
}
if {$farthest > $::env(REVB_MAX_MOVE_UM)} {
  utl::error FLW 983 [format "%d cells of the start moved, the farthest %.2f um, over the bound of %s um." \
    $moved $farthest $::env(REVB_MAX_MOVE_UM)]
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [place_of $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 984 "[dict size $touched] nets routed again."
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_revb_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[file size $drc_report] > 0} {
  utl::error FLW 985 "Detailed routing left violations, listed in $drc_report."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_frozen $start_frozen routing
lassign [check_budget routing] added resized removed

extract 6_revb_after
set after [measure]
report_figures after $after
report_check_types -max_slew -max_capacitance -violators

# Ports whose paths got slower
set slower 0
set slowest 0.0
dict for {port slack} [port_slacks] {
  if {[dict exists $start_ports $port]} {
    set loss [expr {[dict get $start_ports $port] - $slack}]
    if {$loss > 1.0} {
      incr slower
    }
    set slowest [expr {max($slowest, $loss)}]
  }
}

# Hold buffers and SLVT cells, as shares of the logic
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

foreach object $held {
  $object setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# One line for the run record
set timing {}
foreach corner $corners {
  lappend timing [format "%s setup %+.1f/%+.1f hold %+.1f/%+.1f ps" $corner \
    [dict get $before $corner setup] [dict get $after $corner setup] \
    [dict get $before $corner hold] [dict get $after $corner hold]]
}
set summary [format "revb %s: %d added, %d resized, %d removed, budget %d (%s%% of %d); %d start cells moved,\
  farthest %.2f um (bound %s um), new cells %.2f um; %s; %d ports over 1 ps slower, worst %.1f ps;\
  hold buffers %.1f%% of cell area, SLVT %.1f%% of cells" \
  $level $added $resized $removed $budget $::env(REVB_BUDGET_PCT) $start_cells $moved $farthest \
  $::env(REVB_MAX_MOVE_UM) $farthest_new [join $timing ", "] $slower $slowest \
  [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
utl::info FLW 986 $summary
set out [open $::env(REPORTS_DIR)/6_revb_summary.txt w]
puts $out $summary
close $out

# Revision B's own targets on the result
set misses {}
dict for {corner values} $after {
  dict with values {
    if {$hold < 0} {
      lappend misses [format "hold %.1f ps at %s" $hold $corner]
    }
    if {$slew + $capacitance > 0} {
      lappend misses "$slew slew and $capacitance capacitance violators at $corner"
    }
  }
}
set setup [dict get $after [lindex $corners 0] setup]
if {$setup < 0} {
  lappend misses [format "setup %.1f ps at %s" $setup [lindex $corners 0]]
}
if {[llength $misses] > 0} {
  utl::error FLW 987 "Revision B missed: [join $misses {, }]."
}
