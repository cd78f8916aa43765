# Top floorplan with a pin map
#
# The floorplan is built as for revision A, and then every signal pin moves
# to the place that FLOW_PIN_MAP gives, so that a grade keeps revision A's
# pins and drops into its place on the chip. A pin that the map misses, or a
# map entry without a port, stops the run.

source [file dirname [info script]]/top_floorplan.tcl
source $::env(FLOW_PIN_MAP)

set block [ord::get_db_block]
set mapped {}
foreach entry $pin_map {
  lassign $entry name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 990 "Pin map names $name, which is no port of the design."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set mapped $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $mapped [$bterm getName]]} {
    utl::error FLW 991 "Pin map has no place for port [$bterm getName]."
  }
}
fix_pins
utl::info FLW 992 "[dict size $mapped] pins placed from the pin map."
