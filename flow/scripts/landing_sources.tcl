# Supply feed points of a partition for its own sign-off: where the top's
# via stacks land on its M6 straps
#
# The top's M9 straps of each net cross every partition and drop a via stack
# onto each M6 strap of their net. The partition is fed at points
# LANDING_PITCH apart along each strap, VDD and VSS half a pitch apart, no
# closer than those stacks, so that its drop along M6 between them is counted.
# Where exactly the stacks fall depends on the partition's place in the top.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(LANDING_PITCH)
set phase [dict create VDD [expr {$pitch / 4.0}] VSS [expr {3.0 * $pitch / 4.0}]]

set points [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] < 0.2 * $dbu} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set low [expr {double([$box xMin]) / $dbu}]
      set high [expr {double([$box xMax]) / $dbu}]
      set x [expr {[dict get $phase $name] + ceil(($low - [dict get $phase $name]) / $pitch) * $pitch}]
      for {} {$x <= $high} {set x [expr {$x + $pitch}]} {
        dict lappend points $name [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength [dict get $points $name]] == 0} {
    utl::error FLW 952 "No M6 strap of $name to feed."
  }
}

set out [open $::env(FLOW_LANDINGS) w]
puts $out "# Feed points of $::env(DESIGN_NAME) for sign-off's drop analysis: the top's via"
puts $out "# stacks on its M6 straps, every $pitch um for each net. Written by"
puts $out "# flow/scripts/landing_sources.tcl from the routed block"
set config [file rootname [file rootname [file tail $::env(FLOW_LANDINGS)]]]
puts $out "# (make landings-$config); do not edit by hand."
puts $out ""
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  puts $out "  [join [lsort -unique -dictionary [dict get $points $name]] ",\n  "],"
  puts $out "\]"
}
close $out
utl::info FLW 953 "[llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points."
