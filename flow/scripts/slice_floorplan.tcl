# Node slice floorplan: memory macros, then pins by the data flow
#
# The four SRAMs stand in a row against the north and west edges of the core.
# The two SRAMs of one width half face each other pin edge to pin edge across
# a channel, so that half's bank select and the SRAMs' hold buffers sit in one
# channel. The low half is to the west. The high half, which also carries the
# links back to the scheduler, sits next to the logic on the east side, which
# faces the scheduler.

source [file dirname [info script]]/pin_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Memories by width half and bank
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_bank\\?\[([01])\\?\]\.u_(low|high)\.} $name -> bank half]} {
    utl::error FLW 901 "Macro $name is not one of the node memory SRAMs."
  }
  dict set memories $half$bank $inst
}
if {[dict size $memories] != 4} {
  utl::error FLW 902 "Found [dict size $memories] node memory SRAMs, expected 4."
}

# Columns from west to east: low0 (pins east), channel, low1 (pins west),
# then high0 and high1 alike. Origins sit on whole M4 and M5 tracks (0.048 um)
# and on the site grid (0.054 um), so on multiples of 0.432 um.
set grid 0.432
set channel $::env(SLICE_CHANNEL)
set master [[dict get $memories low0] getMaster]
set memory_width [expr {double([$master getWidth]) / $dbu}]
set memory_height [expr {double([$master getHeight]) / $dbu}]
set y [expr {floor(($core_uy - $memory_height) / $grid + 1e-6) * $grid}]
set x [expr {ceil($core_lx / $grid - 1e-6) * $grid}]
foreach half {low high} {
  place_macro -macro_name [[dict get $memories ${half}0] getName] \
    -location [list $x $y] -orientation MY -exact
  set x [expr {ceil(($x + $memory_width + $channel) / $grid - 1e-6) * $grid}]
  place_macro -macro_name [[dict get $memories ${half}1] getName] \
    -location [list $x $y] -orientation R0 -exact
  set x [expr {ceil(($x + $memory_width) / $grid - 1e-6) * $grid}]
}
foreach inst [dict values $memories] {
  $inst setPlacementStatus FIRM
}

# Link pins on the south edge, each half below its own SRAM pair, and the tag
# field, valid and credit east of them under the logic
set low_west [expr {double([[[dict get $memories low0] getBBox] xMin]) / $dbu}]
set low_east [expr {double([[[dict get $memories low1] getBBox] xMax]) / $dbu}]
set high_west [expr {double([[[dict get $memories high0] getBBox] xMin]) / $dbu}]
set high_east [expr {double([[[dict get $memories high1] getBBox] xMax]) / $dbu}]
set low_bits {}
set high_bits {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend low_bits "link_data\[$bit\]"
  lappend high_bits "link_data\[[expr {$bit + 128}]\]"
}
set tag_bits {}
for {set bit 256} {$bit < 272} {incr bit} {
  lappend tag_bits "link_data\[$bit\]"
}
pin_group $::env(PIN_EDGE_LINKS) $low_west $low_east $low_bits
pin_group $::env(PIN_EDGE_LINKS) $high_west $high_east $high_bits
pin_group $::env(PIN_EDGE_LINKS) $high_east $core_ux [concat $tag_bits link_valid link_credit]

# The east edge faces the scheduler: returns and requests at the top, then
# clock, reset and scan, then the load stream and the counter pulses. The
# pins take every eighth M4 track, most of the edge. In the top, u_slice0 and
# u_slice2 face each other across one 9.6 um channel with these pins, and on
# every fourth track the channel overflowed beside them in global routing.
set pitch [expr {8 * 0.048}]
stack_groups $::env(PIN_EDGE_SCHEDULER) [expr {$core_uy - 1.0}] $pitch 1.0 {
  {ret_valid ret_data*}
  {req_valid req_data* box_credit parent_credit}
  {core_clk rst_n scan_en scan_in scan_out}
  {load_valid load_high load_index* load_data*}
  {credit_overflow fetch_pulse}
}
check_all_grouped

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
fix_pins
