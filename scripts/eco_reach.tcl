# Reach of the revision-B ECO on one routed level; the trial repair stays in memory

set label "$::env(REACH_LEVEL), $::env(REACH_MODE)"
set check [expr {$::env(REACH_TRIAL) ? "eco_reach" : "eco_timing"}]

proc result {verdict message} {
  global check label
  puts "$check $label: $verdict $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc detail {text} {
  puts "  $::env(REACH_LEVEL), $::env(REACH_MODE): $text"
}

# Inputs
set corners $::env(REACH_CORNERS)
set inputs [list $::env(REACH_DB) $::env(REACH_SDC) {*}$::env(REACH_LEFS)]
foreach corner $corners {
  lappend inputs $::env(REACH_SPEF_$corner) {*}$::env(REACH_LIBS_$corner)
}
foreach file $inputs {
  if {![file exists $file]} {
    result FAIL "input $file is missing"
  }
}

# Design, parasitics and constraints. The SDC counts port budgets from the
# mean clock arrival, so the parasitics come first; the mean arrival leaves
# stale models on the port nets, so they are read again after it.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(REACH_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
if {[file extension $::env(REACH_DB)] eq ".def"} {
  foreach lef $::env(REACH_LEFS) {
    read_lef $lef
  }
  read_def $::env(REACH_DB)
} else {
  read_db $::env(REACH_DB)
}
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(REACH_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(REACH_SPEF_$corner)
}

# Parasitics of another layout leave drivers bare, and would time too well
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result FAIL "no report of the parasitics' annotation"
}
if {$bare + $partial > 0} {
  result FAIL "parasitics miss $bare drivers and cover $partial in part"
}

# Partitions (at the top), and where a net or path stands against them. A net
# counts as over a partition when its routed box overlaps one by more than a
# micron, so a wire that goes round a corner of one can count too.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(REACH_PARTITIONS)} {
    lappend partitions $inst
  }
}
set micron [$block getDbUnitsPerMicron]

proc over_partition {xmin ymin xmax ymax} {
  global partitions micron
  foreach inst $partitions {
    set box [$inst getBBox]
    if {min($xmax, [$box xMax]) - max($xmin, [$box xMin]) > $micron \
        && min($ymax, [$box yMax]) - max($ymin, [$box yMin]) > $micron} {
      return 1
    }
  }
  return 0
}

proc on_partition {pin} {
  global partitions
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [expr {[lsearch -exact [lmap inst $partitions {$inst getName}] $cell] >= 0}]
}

proc net_place {name} {
  global block partitions
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return top
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[over_partition [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      return over_partition
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $partitions} {
      return cross_level
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  return top
}

proc path_place {end} {
  set pins [list [get_property $end startpoint] [get_property $end endpoint]]
  foreach pin $pins {
    if {[on_partition $pin]} {
      return cross_level
    }
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      return port
    }
  }
  return top
}

proc tally {places} {
  set counts [dict create over_partition 0 cross_level 0 port 0 top 0]
  foreach place $places {
    dict incr counts $place
  }
  return [join [lmap {place count} $counts {list $place $count}] ", "]
}

# Limit violators of one kind at a corner, as {pin limit} pairs
proc violators {kind corner} {
  with_output_to_variable text {report_check_types -$kind -violators -corner $corner}
  set found {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend found [lindex $line 0] [lindex $line 1]
    }
  }
  return $found
}

# Figures of one corner
proc measure {corner} {
  global partitions
  set hold_ends [dict create]
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      dict set hold_ends [get_full_name [get_property $end endpoint]] [path_place $end]
    }
  }
  set clock_pins 0
  set data_nets [dict create]
  foreach {pin limit} [violators max_slew $corner] {
    if {$limit <= $::env(REACH_CLOCK_SLEW_PS)} {
      incr clock_pins
    } else {
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        set object [get_ports $pin]
      }
      set net [get_full_name [get_nets -of_objects $object]]
      dict set data_nets $net [net_place $net]
    }
  }
  set figures [dict create \
    hold [dict size $hold_ends] \
    hold_worst [worst_slack -min -corner $corner] \
    setup_worst [worst_slack -max -corner $corner] \
    data_slew [dict size $data_nets] \
    clock_slew $clock_pins \
    capacitance [expr {[llength [violators max_capacitance $corner]] / 2}] \
    fanout [expr {[llength [violators max_fanout $corner]] / 2}]]
  set text [format "%s: %d hold endpoints (worst %.1f ps), setup %.1f ps, %d data nets over %s ps,\
    %d clock pins over %s ps, %d capacitance and %d fanout violators" $corner \
    [dict get $figures hold] [dict get $figures hold_worst] [dict get $figures setup_worst] \
    [dict get $figures data_slew] $::env(REACH_DATA_SLEW_PS) $clock_pins $::env(REACH_CLOCK_SLEW_PS) \
    [dict get $figures capacitance] [dict get $figures fanout]]
  if {[llength $partitions] > 0} {
    append text "; hold endpoints by place: [tally [dict values $hold_ends]];\
      data slew nets by place: [tally [dict values $data_nets]]"
  }
  dict set figures text $text
  return $figures
}

proc misses {figures} {
  expr {[dict get $figures hold] + [dict get $figures data_slew] + [dict get $figures clock_slew] \
    + [dict get $figures capacitance] + [dict get $figures fanout] + ([dict get $figures setup_worst] < 0)}
}

if {[llength [find_timing_paths -path_delay min_max -group_path_count 1]] == 0} {
  result FAIL "no timed path"
}

set missed 0
foreach corner $corners {
  set figures [measure $corner]
  dict set before $corner $figures
  incr missed [misses $figures]
  detail "before repair, [dict get $figures text]"
}

if {!$::env(REACH_TRIAL)} {
  set summary [join [lmap corner $corners {dict get $before $corner text}] "; "]
  result [expr {$missed ? "FAIL" : "PASS"}] $summary
}

# Instances as sign-off counts them: cells in the rows with signal pins, so
# neither fill nor tap cells, nor macros or partitions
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

set cells 0
foreach inst [$block getInsts] {
  incr cells [counted $inst]
}
if {$::env(REACH_SIGNOFF_CELLS) eq ""} {
  result FAIL "sign-off's count of placed cells is missing"
}
if {$cells != $::env(REACH_SIGNOFF_CELLS)} {
  result FAIL "$cells cells counted, where sign-off counted $::env(REACH_SIGNOFF_CELLS)"
}
set budget [expr {int(floor($cells * $::env(REACH_BUDGET_PCT) / 100.0))}]

# Trial repair in memory, as the ECO's: slew and capacitance, then hold
set before_cells [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
  }
}
remove_fillers
source $::env(REACH_RC)
set_dont_use $::env(REACH_DONT_USE)
if {[catch {
  repair_design -slew_margin $::env(REACH_SLEW_MARGIN) -cap_margin $::env(REACH_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(REACH_HOLD_MARGIN) {*}$::env(REACH_REPAIR_ARGS)
} message]} {
  result FAIL "trial repair stopped: $message"
}

# What the trial changed, and where the new cells went before legalisation
set added 0
set resized 0
set changed [dict create]
set places {}
set cells_now 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![counted $inst]} {
    continue
  }
  incr cells_now
  if {![dict exists $before_cells $name]} {
    incr added
  } elseif {[dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  dict set changed $name $inst
  set box [$inst getBBox]
  if {[over_partition [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend places over_partition
    continue
  }
  set place top
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set net_place [net_place [$net getName]]
      if {$net_place eq "cross_level" || ($net_place eq "port" && $place eq "top")} {
        set place $net_place
      }
    }
  }
  lappend places $place
}
set removed [expr {[dict size $before_cells] - $cells_now + $added}]
detail "trial: $added cells added, $resized resized, $removed removed, against a budget of $budget\
  ($::env(REACH_BUDGET_PCT)% of $cells cells)"
if {[llength $partitions] > 0} {
  detail "trial changes by place: [tally $places]"
}

# Legalisation with the old cells held where they stand, as in the ECO
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set proposed [dict create]
dict for {name inst} $changed {
  dict set proposed $name [$inst getLocation]
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set farthest 0.0
dict for {name inst} $changed {
  lassign [dict get $proposed $name] x y
  lassign [$inst getLocation] new_x new_y
  set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($micron))}]
}
if {$legal} {
  set legal [expr {![catch {check_placement} message]}]
}
detail [format "legalisation: %s, farthest move of a changed cell %.1f um" \
  [expr {$legal ? "legal" : "failed ($message)"}] $farthest]

# Timing after the trial
set left 0
foreach corner $corners {
  set figures [measure $corner]
  incr left [misses $figures]
  detail "after the trial, [dict get $figures text]"
}
set setup [worst_slack -max -corner [lindex $corners 0]]

set figures [format "%d changes (%d added, %d resized) against %d, setup at %s %.1f ps after the trial" \
  [expr {$added + $resized}] $added $resized $budget [lindex $corners 0] $setup]
set faults {}
if {$added + $resized > $budget} {
  lappend faults "over the budget"
}
if {$left > 0} {
  lappend faults "$left misses left"
}
if {!$legal} {
  lappend faults "no legal placement"
}
set over [llength [lsearch -all -exact $places over_partition]]
if {$over > 0} {
  lappend faults "$over new cells over a partition"
}
if {[llength $faults] > 0} {
  result FAIL "[join $faults {, }]; $figures"
}
result PASS $figures
