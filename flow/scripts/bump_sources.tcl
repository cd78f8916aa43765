# Flip-chip bumps of the top as sign-off's supply feed points
#
# Bumps sit in columns about BUMP_PITCH apart, each column centred on an M9
# strap, and in rows BUMP_PITCH apart. VDD and VSS alternate along each row
# and each column (a checkerboard), so that every column feeds both nets. Each
# bump is given as points every 2 um along each strap of its own net that
# lies wholly under its BUMP_PAD square pad, so that the drop in M9 under the
# pad is counted as it is on the die.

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
      set half_width($name,$x) [expr {double([$box getDX]) / 2.0 / $dbu}]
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

# Points under each pad, on pieces of the straps only
set points [dict create VDD {} VSS {}]
set bumps 0
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set bottom [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$bottom + $row * $pitch}]
  foreach {column_net center} $columns {
    set name $column_net
    if {$row % 2 == 1} {
      set name [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    }
    incr bumps
    set under {}
    foreach x [lsort -real [dict keys [dict get $straps $name]]] {
      if {abs($x - $center) + $half_width($name,$x) <= $pad / 2.0 + 1e-6} {
        lappend under $x
      }
    }
    if {[llength $under] == 0} {
      utl::error FLW 952 "No $name strap lies under the bump at ($center, $y)."
    }
    for {set offset [expr {1.0 - $pad / 2.0}]} {$offset < $pad / 2.0} {set offset [expr {$offset + 2.0}]} {
      set at [expr {$y + $offset}]
      foreach x $under {
        foreach span [dict get $straps $name $x] {
          lassign $span low high
          if {$at >= $low && $at <= $high} {
            dict lappend points $name [format {["M9", %.3f, %.3f]} $x $at]
            break
          }
        }
      }
    }
  }
}

set out [open $::env(FLOW_BUMPS) w]
puts $out "# Bump feed of the top for sign-off's drop analysis: $bumps bumps of $pad um"
puts $out "# on a $pitch um checkerboard. Written by flow/scripts/bump_sources.tcl from the routed"
set config [file rootname [file rootname [file tail $::env(FLOW_BUMPS)]]]
puts $out "# top (make bumps-$config); do not edit by hand."
puts $out ""
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  puts $out "  [join [dict get $points $name] ",\n  "],"
  puts $out "\]"
}
close $out
utl::info FLW 951 "$bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points."
