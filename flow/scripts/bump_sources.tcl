# Flip-chip bumps of the top as sign-off's supply feed points
#
# Bumps sit in columns on the M9 straps, VDD and VSS columns in turn about
# BUMP_PITCH apart, and in rows BUMP_PITCH apart. Each bump is given as points
# every 2 um along its own net's strap under its BUMP_PAD square pad, so that
# the drop in M9 under the pad is counted as it is on the die.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# M9 straps by net: x of the centre, and the spans of its pieces along y
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] < $dbu} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict update straps $name net {
        dict lappend net $x [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
foreach name {VDD VSS} {
  if {[dict size [dict get $straps $name]] == 0} {
    utl::error FLW 950 "No M9 strap of $name to put bumps on."
  }
}

# Columns from the west, the array centred on the die: the strap of either
# net nearest the first place, then the first strap of the other net at
# least a pitch on
set count [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set first [expr {($die_width - ($count - 1) * $pitch) / 2.0}]
set best 1e9
dict for {name net} $straps {
  foreach x [dict keys $net] {
    if {abs($x - $first) < $best && $x >= $pad / 2.0} {
      set best [expr {abs($x - $first)}]
      set start [list $name $x]
    }
  }
}
lassign $start name last
set columns $start
while 1 {
  set name [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set next ""
  foreach x [lsort -real [dict keys [dict get $straps $name]]] {
    if {$x >= $last + $pitch - 1e-6 && $x <= $die_width - $pad / 2.0} {
      set next $x
      break
    }
  }
  if {$next eq ""} {
    break
  }
  lappend columns $name $next
  set last $next
}

# Points under each pad, on pieces of the strap only
set points [dict create VDD {} VSS {}]
set bumps 0
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set bottom [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$bottom + $row * $pitch}]
  foreach {name x} $columns {
    incr bumps
    set spans [dict get $straps $name $x]
    for {set offset [expr {1.0 - $pad / 2.0}]} {$offset < $pad / 2.0} {set offset [expr {$offset + 2.0}]} {
      set at [expr {$y + $offset}]
      foreach span $spans {
        lassign $span low high
        if {$at >= $low && $at <= $high} {
          dict lappend points $name [format {["M9", %.3f, %.3f]} $x $at]
          break
        }
      }
    }
  }
}

set out [open $::env(FLOW_BUMPS) w]
puts $out "# Bump feed of the top for sign-off's drop analysis: $bumps bumps of $pad um"
puts $out "# on a $pitch um grid. Written by flow/scripts/bump_sources.tcl from the routed"
puts $out "# top (make bumps-rtu_top); do not edit by hand."
puts $out ""
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  puts $out "  [join [dict get $points $name] ",\n  "],"
  puts $out "\]"
}
close $out
utl::info FLW 951 "$bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points."
