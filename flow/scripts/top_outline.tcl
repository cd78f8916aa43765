# Top outline from the packed partitions
#
# Three columns and two rows: u_slice1, u_sched and u_slice3 on the north row,
# u_slice0 and u_slice2 on the south row, with the PLL keep-out in the sixth
# site at the southeast corner. A middle band between the rows and a south band
# under them hold the top's own registers, a west band the host queues and the
# load path, and the AXI registers sit west of the scheduler.

set db [ord::get_db]
proc master_size {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No view of partition $name."
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $db rtu_slice] slice_width slice_height
lassign [master_size $db rtu_sched] sched_width sched_height

set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE)
set west_band $::env(TOP_WEST_BAND)
set axi_width $::env(TOP_AXI_WIDTH)
set middle_band $::env(TOP_MIDDLE_BAND)
set south_band $::env(TOP_SOUTH_BAND)

# Columns from west to east, rows from south to north
set column_x [list $west_band]
lappend column_x [expr {[lindex $column_x 0] + $slice_width + $channel}]
set middle_width [expr {max($sched_width + $axi_width, $slice_width)}]
lappend column_x [expr {[lindex $column_x 1] + $middle_width + $channel}]
set die_width [expr {[lindex $column_x 2] + $slice_width + $edge}]
set south_y [expr {$edge + $south_band}]
set north_y [expr {$south_y + $slice_height + $middle_band}]
set die_height [expr {$north_y + max($slice_height, $sched_height) + $edge}]

# Whole M4 and M5 tracks on every edge
set grid 0.048
set die_width [expr {ceil($die_width / $grid - 1e-6) * $grid}]
set die_height [expr {ceil($die_height / $grid - 1e-6) * $grid}]

# The PLL keep-out fills the southeast corner up to the top of the south row,
# and reaches as far west as its share of the outline needs
set keepout_height [expr {$south_y + $slice_height}]
set keepout_width [expr {$::env(TOP_KEEPOUT_PCT) / 100.0 * $die_width * $die_height / $keepout_height}]
set keepout_x [expr {$die_width - $keepout_width}]
set slice2_east [expr {[lindex $column_x 1] + $slice_width}]
if {$keepout_x < $slice2_east + $channel / 2} {
  utl::error FLW 941 [format "PLL keep-out reaches %.1f um, over u_slice2, which ends at %.1f um." \
    $keepout_x $slice2_east]
}

set ::top_grid [dict create \
  column_x $column_x south_y $south_y north_y $north_y \
  middle_width $middle_width keepout [list $keepout_x 0 $die_width $keepout_height]]

# Rows cover the die but for a margin of a few sites; the partitions and the
# keep-out are cut out of them later
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_ux [expr {$margin + floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_uy [expr {$margin + floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
puts [format "Top %.3f x %.3f um, aspect %.2f; PLL keep-out %.1f x %.1f um in the southeast corner" \
  $die_width $die_height [expr {$die_width / $die_height}] $keepout_width $keepout_height]
