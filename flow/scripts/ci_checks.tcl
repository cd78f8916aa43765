# Checks after global placement: constraints, macros and supplies
#
# Each failure is counted and the session exits nonzero at the end, so that
# every fault of one run is reported at once.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb 2_floorplan.sdc

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "unconstrained endpoints (listed above)"
}

# Every query in the flow's SDC matches something. The SDC is read once more
# with each query counted; -quiet queries may match nothing.
set misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::misses "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
foreach miss [lsort -unique $misses] {
  fail "SDC query matches nothing: $miss"
}

# Macros: fixed, inside the core, on the manufacturing grid, in an
# orientation that their LEF allows, apart from each other and clear of rows
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  set master [$inst getMaster]
  set allowed [dict create R0 1 MX [$master getSymmetryX] MY [$master getSymmetryY] \
    R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}] \
    R90 [$master getSymmetryR90] R270 [$master getSymmetryR90] \
    MXR90 [$master getSymmetryR90] MYR90 [$master getSymmetryR90]]
  if {![dict get $allowed $orientation]} {
    fail "macro $name in orientation $orientation, which its LEF does not allow"
  }
  foreach other $macros {
    if {$other ne $inst &&
        [$box xMin] < [[$other getBBox] xMax] && [[$other getBBox] xMin] < [$box xMax] &&
        [$box yMin] < [[$other getBBox] yMax] && [[$other getBBox] yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
}

# Supplies: every supply pin is on its net, and each grid is whole. Cells are
# not on their rows before detailed placement, so the grid is checked alone.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

if {$failures > 0} {
  puts "Checks after global placement: $failures failures."
  exit 1
}
puts "Checks after global placement: all passed."
