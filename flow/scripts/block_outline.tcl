# Partition outline from the synthesized cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area, cells and macros apart
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen once FLOOR_OUTLINE is given; until then it follows
# the netlist at the target utilization, which counts macros as signoff does.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(FLOOR_MARGIN)
if {[info exists ::env(FLOOR_OUTLINE)] && $::env(FLOOR_OUTLINE) ne ""} {
  lassign $::env(FLOOR_OUTLINE) die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(FLOOR_UTILIZATION) / 100.0)}]
  set core_width [expr {sqrt($core_area / $::env(FLOOR_ASPECT))}]
  set core_height [expr {$core_area / $core_width}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}

# Edges on whole M4 and M5 tracks, which the parent lines up with its own
set grid 0.048
set die_width [expr {ceil($die_width / $grid - 1e-6) * $grid}]
set die_height [expr {ceil($die_height / $grid - 1e-6) * $grid}]
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + floor(($die_width - 2 * $core_lx) / $site_width) * $site_width}]
set core_uy [expr {$core_ly + floor(($die_height - 2 * $core_ly) / $row_height) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "Outline %.3f x %.3f um, synthesized cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area $utilization]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block floor_cell_area $cell_area
odb::dbDoubleProperty_create $block floor_macro_area $macro_area
