# Pin groups by port name pattern

set ::pin_grouped {}

# Ports that match a pattern, bits of a bus in ascending order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Keeps a group of ports together and in order on one stretch of an edge
proc pin_group {edge from to patterns} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 910 "No port matches $patterns."
  }
  set region [format "%s:%.3f-%.3f" $edge $from $to]
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -pin_names $names -group -order
  lappend ::pin_grouped {*}$names
  return [llength $names]
}

# Stacks groups down an east or west edge from its top, each group as long as
# its pins need at the given pitch, with a gap between groups
proc stack_groups {edge top pitch gap groups} {
  set y $top
  foreach patterns $groups {
    set count [llength [ports_matching $patterns]]
    set length [expr {max(1.0, $count * $pitch)}]
    pin_group $edge [expr {$y - $length}] $y $patterns
    set y [expr {$y - $length - $gap}]
  }
  return $y
}

# Every port must have been given a group
proc check_all_grouped {} {
  set missing {}
  foreach port [get_ports *] {
    if {[lsearch -exact $::pin_grouped [get_name $port]] < 0} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 911 "Ports without a pin group: [lrange $missing 0 9]"
  }
}

# Pins stay where the floorplan put them in later pin placement
proc fix_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}

# Bits k*width to k*width+width-1 of a vector port, one per slice
proc slice_bits {port width slice} {
  set bits {}
  for {set bit [expr {$slice * $width}]} {$bit < ($slice + 1) * $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}
