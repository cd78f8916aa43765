# Floorplan and scan targets of one placed level and of its flow settings
#
# Reads the level's placed database and its flow configuration (CHECK_CONFIG),
# prints one line per finding and exits nonzero if any target is missed.

set level $::env(DESIGN_NAME)
set stage $::env(FLOW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "pass: $message"
}

# Bits k*width to k*width+width-1 of a vector port, one per slice
proc slice_bits {port width slice} {
  set bits {}
  for {set bit [expr {$slice * $width}]} {$bit < ($slice + 1) * $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}
proc sched_slice_ports {slice} {
  return [concat [slice_bits req_valid 1 $slice] [slice_bits req_data 34 $slice] \
    [slice_bits box_credit 1 $slice] [slice_bits parent_credit 1 $slice] \
    [slice_bits ret_valid 1 $slice] [slice_bits ret_data 54 $slice] \
    [slice_bits hit_valid 1 $slice] [slice_bits hit_data 16 $slice]]
}

# Targets of the specification's floorplan, by level. Pins list a side and the
# port patterns that must all lie on it.
set targets [dict create \
  rtu_slice [dict create \
    utilization 52 max_layer M6 supply_layer M6 \
    settings {PIN_EDGE_SCHEDULER right PIN_EDGE_LINKS bottom} \
    pins {right {req_* ret_* box_credit parent_credit} bottom {link_valid link_data*}} \
    chains {core_clk scan_in scan_out}] \
  rtu_sched [dict create \
    utilization 50 max_layer M6 supply_layer M6 \
    settings {PIN_EDGE_SLICE0 bottom PIN_EDGE_SLICE1 left PIN_EDGE_SLICE2 bottom PIN_EDGE_SLICE3 right} \
    pins [list left [sched_slice_ports 1] right [sched_slice_ports 3] \
      bottom [concat [sched_slice_ports 0] [sched_slice_ports 2]]] \
    chains {core_clk scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1]}] \
  rtu_top [dict create \
    max_layer M7 supply_layer M9 keepout_pct 15 channel_um 10 aspect {1.5 1.7} \
    settings {PIN_EDGE_LINKS bottom PIN_EDGE_HOST left PIN_EDGE_AXI top PIN_EDGE_CLOCKS right} \
    pins {bottom {link* hit*} left {ray_* done_* load_* core_rst_n axi_rst_n scan_*} \
      top {s_axi_*} right {core_clk axi_clk}} \
    chains {axi_clk scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1]}]]
set target [dict get $targets $level]

# Flow settings, read from the configuration as written
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

foreach {name value} [dict get $target settings] {
  if {[setting $name] ne $value} {
    fail "pin side $name is [setting $name], the floorplan puts it on the $value edge"
  }
}
if {[setting MAX_ROUTING_LAYER] ne [dict get $target max_layer]} {
  fail "top routing layer is [setting MAX_ROUTING_LAYER], the limit is [dict get $target max_layer]"
} else {
  pass "routing on M2 to [dict get $target max_layer]"
}
if {[dict exists $target utilization] && [setting FLOOR_UTILIZATION] != [dict get $target utilization]} {
  fail "outline set at [setting FLOOR_UTILIZATION]% utilization, the plan sets [dict get $target utilization]%"
}
if {[string trim [setting SCAN_CHAINS]] ne [dict get $target chains]} {
  fail "scan chains set as '[setting SCAN_CHAINS]', expected '[dict get $target chains]'"
}

# Utilization of the outline by the synthesized cells and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[dict exists $target utilization]} {
  set synthesized [expr {[[odb::dbDoubleProperty_find $block floor_cell_area] getValue] + \
    [[odb::dbDoubleProperty_find $block floor_macro_area] getValue]}]
  set utilization [expr {100.0 * $synthesized / $core_area}]
  if {abs($utilization - [dict get $target utilization]) > 1.0} {
    fail [format "outline utilization %.1f%%, target %d%%" $utilization [dict get $target utilization]]
  } else {
    pass [format "outline utilization %.1f%% of the synthesized cells and macros" $utilization]
  }
}

# Pin sides
set die [$block getDieArea]
proc side_of {box die} {
  set tolerance 100
  if {[$box xMin] - [$die xMin] < $tolerance} { return left }
  if {[$die xMax] - [$box xMax] < $tolerance} { return right }
  if {[$box yMin] - [$die yMin] < $tolerance} { return bottom }
  if {[$die yMax] - [$box yMax] < $tolerance} { return top }
  return inside
}
set max_layer_number [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
set wrong 0
foreach {side patterns} [dict get $target pins] {
  set checked 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      # A bit name is matched as written, a pattern with wildcards as a pattern
      if {[string first "\[" $pattern] >= 0} {
        set matched [expr {$name eq $pattern}]
      } else {
        set matched [string match $pattern $name]
      }
      if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr checked
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set actual [side_of $box $die]
          if {$actual ne $side} {
            incr wrong
            if {$wrong <= 10} {
              fail "pin [$bterm getName] on the $actual edge, the floorplan puts it on the $side edge"
            }
          }
          if {[[$box getTechLayer] getRoutingLevel] > $max_layer_number} {
            fail "pin [$bterm getName] on [[$box getTechLayer] getName], above the top routing layer"
          }
        }
      }
    }
  }
  if {$checked == 0} {
    fail "no port matches the $side edge's patterns"
  } elseif {$wrong == 0} {
    pass "$checked pins on the $side edge"
  }
}

# Supply pins on the top supply layer only
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Macros: node memories pin edge to pin edge, partitions facing the scheduler
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [$inst getName] $inst
  }
}
if {$level eq "rtu_slice"} {
  foreach half {low high} {
    set pair {}
    dict for {name inst} $macros {
      if {[regexp "g_bank\\\\?\\\[(\[01\])\\\\?\\\]\\.u_$half\\." $name -> bank]} {
        dict set pair $bank $inst
      }
    }
    if {[dict size $pair] != 2} {
      fail "the $half half has [dict size $pair] SRAMs, expected 2"
      continue
    }
    # fakeram pins are on the west edge in R0, on the east edge in MY
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
      lassign [list $east $west] west east
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "$half half SRAMs in [$west getOrient] and [$east getOrient], their pin edges do not face"
    } else {
      set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
      pass [format "$half half SRAMs face across a %.2f um channel" $channel]
    }
  }
}
if {$level eq "rtu_top"} {
  # u_slice2 stays in R0: its links rise through the gap beside the PLL
  # keep-out to the scheduler's pins for slice 2
  set expected {u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 MY u_sched R0}
  foreach {name orientation} $expected {
    if {![dict exists $macros $name]} {
      fail "partition $name is missing"
    } elseif {[[dict get $macros $name] getOrient] ne $orientation} {
      fail "$name in [[dict get $macros $name] getOrient], its pins face the scheduler in $orientation"
    }
  }
  # Grid: north row slice1, sched, slice3; south row slice0 and slice2
  set box [dict create]
  dict for {name inst} $macros {
    dict set box $name [$inst getBBox]
  }
  if {[dict size $box] == 5} {
    set order_ok [expr {
      [[dict get $box u_slice1] xMax] <= [[dict get $box u_sched] xMin] &&
      [[dict get $box u_sched] xMax] <= [[dict get $box u_slice3] xMin] &&
      [[dict get $box u_slice0] xMax] <= [[dict get $box u_slice2] xMin] &&
      [[dict get $box u_slice0] yMax] <= [[dict get $box u_slice1] yMin] &&
      [[dict get $box u_slice2] yMax] <= [[dict get $box u_sched] yMin]}]
    if {!$order_ok} {
      fail "partitions are not on the grid of the floorplan"
    }
    # Plain channels between neighbours in a row. The AXI registers stand
    # between u_slice1 and u_sched, so that gap is a channel and their region.
    foreach {left right extra} [list u_slice1 u_sched [setting TOP_AXI_WIDTH] u_sched u_slice3 0 u_slice0 u_slice2 0] {
      set gap [expr {double([[dict get $box $right] xMin] - [[dict get $box $left] xMax]) / $dbu - $extra}]
      if {$gap > [dict get $target channel_um]} {
        fail [format "channel between $left and $right is %.2f um, at most %d" $gap [dict get $target channel_um]]
      } else {
        pass [format "channel between $left and $right %.2f um" $gap]
      }
    }
  }
  # Die shape and the PLL keep-out in the southeast corner
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  lassign [dict get $target aspect] low high
  if {$width / $height < $low || $width / $height > $high} {
    fail [format "die %.1f x %.1f um, aspect %.2f" $width $height [expr {$width / $height}]]
  } else {
    pass [format "die %.1f x %.1f um, aspect %.2f" $width $height [expr {$width / $height}]]
  }
  set keepout ""
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMax] == [$die xMax] && [$area yMin] == [$die yMin]} {
      set keepout $area
    }
  }
  if {$keepout eq ""} {
    fail "no placement blockage in the southeast corner"
  } else {
    set share [expr {100.0 * [$keepout dx] * [$keepout dy] / ([$die dx] * double([$die dy]))}]
    if {abs($share - [dict get $target keepout_pct]) > 0.5} {
      fail [format "PLL keep-out is %.1f%% of the outline" $share]
    } else {
      pass [format "PLL keep-out %.1f%% of the outline" $share]
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[$area xMin] <= [$keepout xMin] && [$area yMin] <= [$keepout yMin] &&
          [$area xMax] >= [$keepout xMax] && [$area yMax] >= [$keepout yMax]} {
        lappend blocked [[$area getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} {
        fail "PLL keep-out lacks a routing blockage on $layer"
      }
    }
    foreach inst [$block getInsts] {
      set area [$inst getBBox]
      if {[$area xMax] > [$keepout xMin] && [$area yMin] < [$keepout yMax] && [$inst isPlaced]} {
        fail "[$inst getName] lies in the PLL keep-out"
        break
      }
    }
  }
}

# Macro halos stay clear of cell rows
if {[dict size $macros] > 0 && [dict exists $settings MACRO_ROWS_HALO_X]} {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu) - 1}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu) - 1}]
  set crowded 0
  dict for {name inst} $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] - $halo_x < [$row_box xMax] && [$row_box xMin] < [$box xMax] + $halo_x &&
          [$box yMin] - $halo_y < [$row_box yMax] && [$row_box yMin] < [$box yMax] + $halo_y} {
        fail "row [$row getName] lies within the halo of $name"
        incr crowded
        break
      }
    }
  }
  if {$crowded == 0} {
    pass "rows clear of every macro halo"
  }
}

# Threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
if {$share >= 25.0} {
  fail [format "SLVT is %.1f%% of the cells, the limit is 25%%" $share]
} else {
  pass [format "SLVT %.1f%% of %d cells" $share $cells]
}

# Scan chains: traced from each scan input through SI and QN, and across
# the buffers, delay cells and inverter pairs that repair puts in, to its
# scan output
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}
set on_chain [dict create]
set lengths {}
foreach {clock scan_in scan_out} [dict get $target chains] {
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan input $scan_in is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set last_flop ""
  while {$length < 1000000} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load] && [$load getName] eq $scan_out} {
        set ended 1
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $ended} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "scan flop [$next getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$next getName] $clock
    set last_flop $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    set where [expr {$last_flop ne "" ? " (it ends at [$last_flop getName], net [$net getName])" : ""}]
    fail "chain $scan_in does not reach $scan_out$where"
  } else {
    pass "chain $scan_in to $scan_out: $length flops"
  }
  lappend lengths $length
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
    break
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops on no chain"
}
if {[llength $lengths] > 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1
    && [llength [lsort -unique [dict values $on_chain]]] == 1} {
  fail "chains of one clock differ in length: $lengths"
}

# scan_en reaches its flops through a buffer tree, which repair builds after
# global placement
if {[string match 3_3* $stage] || [string match 2_* $stage]} {
  puts "not judged at $stage: the scan_en tree, which repair builds after global placement"
} else {
  set widest 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  if {$widest > 64} {
    fail "a scan_en net drives $widest pins; it needs a buffer tree"
  } else {
    pass "scan_en tree, at most $widest loads a net"
  }
}

if {$failures > 0} {
  puts "Floorplan check of $level ($stage): $failures failures."
  exit 1
}
puts "Floorplan check of $level ($stage): all targets met."
