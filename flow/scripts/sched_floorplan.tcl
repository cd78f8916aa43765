# Ray scheduler floorplan: pins on the sides that face the slices
#
# In the top's grid u_slice1 is to the west, u_slice3 to the east, and
# u_slice0 and u_slice2 are below. Each slice's request, return and hit-order
# ports form one group on the edge toward it. Dispatch, completion, clock,
# reset and scan come up from the middle band, between the two groups below.

source [file dirname [info script]]/pin_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc slice_ports {slice} {
  return [concat [slice_bits req_valid 1 $slice] [slice_bits req_data 34 $slice] \
    [slice_bits box_credit 1 $slice] [slice_bits parent_credit 1 $slice] \
    [slice_bits ret_valid 1 $slice] [slice_bits ret_data 54 $slice] \
    [slice_bits hit_valid 1 $slice] [slice_bits hit_data 16 $slice]]
}

# West and east slices, centred on their edges
set pitch [expr {4 * 0.048}]
foreach slice {1 3} {
  set ports [slice_ports $slice]
  set length [expr {[llength $ports] * $pitch}]
  set middle [expr {($core_ly + $core_uy) / 2}]
  pin_group $::env(PIN_EDGE_SLICE$slice) [expr {$middle - $length / 2}] [expr {$middle + $length / 2}] $ports
}

# South edge in thirds: slice 0, the top's own ports, slice 2
set third [expr {($core_ux - $core_lx) / 3}]
pin_group $::env(PIN_EDGE_SLICE0) $core_lx [expr {$core_lx + $third}] [slice_ports 0]
pin_group bottom [expr {$core_lx + $third}] [expr {$core_lx + 2 * $third}] {
  core_clk rst_n scan_en scan_in* scan_out* disp_* done_* drop_* rays_in_flight*
}
pin_group $::env(PIN_EDGE_SLICE2) [expr {$core_lx + 2 * $third}] $core_ux [slice_ports 2]
check_all_grouped

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
fix_pins
