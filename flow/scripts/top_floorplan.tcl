# Top floorplan: partitions on their grid, the PLL keep-out and the pins
#
# The slices are turned so that their request and return pins face the
# scheduler or its pins: u_slice1 in R0 and u_slice3 in MY have them on the
# edges beside the scheduler. In the south row u_slice0 in R0 sends them up
# the channel east of it, and u_slice2, also in R0, up the gap between it and
# the PLL keep-out, under the scheduler's pins for slice 2. Mirrored, u_slice2
# shared the channel with u_slice0, and global routing overflowed there.
# Links leave every slice on its south edge.

source [file dirname [info script]]/pin_groups.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict with ::top_grid {}
lassign $column_x west_x middle_x east_x

# Partitions may be mirrored about their vertical axis
foreach name {rtu_slice rtu_sched} {
  [$db findMaster $name] setSymmetryY
}

# Origins on whole M4 and M5 tracks of the top. A mirrored copy is moved so
# that its own tracks, counted from its far edge, land on the top's too.
proc place_partition {name x y orientation} {
  set grid 0.048
  set inst [[ord::get_db_block] findInst $name]
  set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {floor($x / $grid + 1e-6) * $grid}]
  if {$orientation eq "MY"} {
    set shift [expr {fmod(fmod(0.024 - $width, $grid) + $grid, $grid)}]
    set x [expr {$x - $grid + $shift}]
  }
  set y [expr {floor($y / $grid + 1e-6) * $grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set sched_width [expr {double([[$db findMaster rtu_sched] getWidth]) / $dbu}]
place_partition u_slice1 $west_x $north_y R0
place_partition u_sched [expr {$middle_x + $middle_width - $sched_width}] $north_y R0
place_partition u_slice3 $east_x $north_y MY
place_partition u_slice0 $west_x $south_y R0
place_partition u_slice2 $middle_x $south_y R0

# PLL keep-out: no cells, and no wires on M1 to M7. M8 and M9 pass over it.
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
    [expr {round($keepout_ux * $dbu)}] [expr {round($keepout_uy * $dbu)}]
}

# Rows end at the keep-out's west edge, so that no tap, end cap or rail
# stands inside it
set keepout_west [expr {round($keepout_lx * $dbu)}]
set keepout_north [expr {round($keepout_uy * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_north || [$box xMax] <= $keepout_west} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_west - $row_x) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $site_width
  }
}

# Box-test lanes on the south edge, from the west band to the keep-out, lane
# by lane in slice order
set pitch [expr {4 * 0.048}]
set lane_length [expr {($keepout_lx - $west_x) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set from [expr {$west_x + $lane * $lane_length}]
  pin_group $::env(PIN_EDGE_LINKS) $from [expr {$from + $lane_length}] \
    [list link${lane}_* hit${lane}_*]
}

# Host side on the west edge: dispatch, completion and load from the top
# down, then the AXI reset and scan
stack_groups $::env(PIN_EDGE_HOST) [expr {$north_y + 100.0}] $pitch 2.0 {
  {ray_*}
  {done_*}
  {load_*}
  {axi_rst_n scan_en scan_in* scan_out*}
}

# core_rst_n gates every ready and valid output in the same cycle, and the
# link valids on the south edge are the farthest of them. Beside u_slice0 it
# is some 110 um nearer to them than at the foot of the stack above, which
# left link3_valid 28 ps short after the clock tree.
set reset_y [expr {$south_y + 50.0}]
pin_group $::env(PIN_EDGE_HOST) [expr {$reset_y - 1.0}] [expr {$reset_y + 1.0}] core_rst_n

# AXI4-Lite on the north edge above the AXI registers
set axi_ports [ports_matching s_axi_*]
set axi_length [expr {[llength $axi_ports] * $pitch}]
set axi_centre [expr {$middle_x + ($middle_width - $sched_width) / 2}]
pin_group $::env(PIN_EDGE_AXI) [expr {$axi_centre - $axi_length / 2}] \
  [expr {$axi_centre + $axi_length / 2}] s_axi_*

# Clocks on the east edge, just above the keep-out, where the trunk enters the
# middle band
pin_group $::env(PIN_EDGE_CLOCKS) [expr {$keepout_uy + 1.0}] [expr {$keepout_uy + 3.0}] {core_clk axi_clk}
check_all_grouped

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
fix_pins
