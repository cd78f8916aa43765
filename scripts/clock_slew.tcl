# Clock slew of one level at one corner and mode
#
# Walks each clock from its port through buffers, inverters, clock gates and
# any other gate to the clock pins of registers, macros and partitions, and
# reads the slew at every pin on the way. Without a built tree the check
# fails outright, because ideal clock nets have no slew worth reading.

set label $::env(SLEW_LABEL)
set limit $::env(SLEW_LIMIT_PS)

proc result {verdict message} {
  global label
  puts "clock_path_slew $label: $verdict $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Inputs
foreach file [concat $::env(SLEW_DB) $::env(SLEW_LIBS) $::env(SLEW_SDC)] {
  if {![file exists $file]} {
    result FAIL "input $file is missing"
  }
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(SLEW_DB)] eq ".def"} {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLEW_DB)
} else {
  read_db $::env(SLEW_DB)
}
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where the stage has them, else the placement estimate
if {$::env(SLEW_SPEF) ne ""} {
  if {![file exists $::env(SLEW_SPEF)]} {
    result FAIL "parasitics $::env(SLEW_SPEF) are missing"
  }
  read_spef $::env(SLEW_SPEF)
  set parasitics "extracted"
} else {
  source $::env(SLEW_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Clock network, breadth first from the clock ports
proc lib_cell_of {pin} {
  return [get_lib_cells -of_objects [get_cells -of_objects $pin]]
}

set tree_pins {}
set sinks {}
set unbuffered {}
set tree_cells 0
set pending {}
set seen [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending $source
  }
}

while {[llength $pending] > 0} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver_name [get_full_name $driver]
  if {[dict exists $seen $driver_name]} {
    continue
  }
  dict set seen $driver_name 1
  lappend tree_pins $driver

  # A sink hangs from the tree only through a buffer or an inverter
  set from_tree 0
  if {[get_property $driver is_port] == 0} {
    set driver_cell [lib_cell_of $driver]
    set from_tree [expr {[get_property $driver_cell is_buffer] || [get_property $driver_cell is_inverter]}]
  }

  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {[dict exists $seen $load_name]} {
      continue
    }
    dict set seen $load_name 1
    lappend tree_pins $load
    set cell [lib_cell_of $load]
    if {$cell eq ""} {
      result FAIL "no Liberty cell for [get_full_name [get_cells -of_objects $load]]"
    }
    set instance [get_cells -of_objects $load]

    # Clock gates and combinational cells pass the clock on
    set passes 0
    if {[get_property $cell is_clock_gate]} {
      set passes 1
    } elseif {![get_property $cell is_sequential] && ![get_property $cell is_memory] \
        && ![get_property $load is_register_clock]} {
      set passes [expr {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] > 0}]
    }
    if {$passes && ![get_property $cell is_clock_gate]} {
      incr tree_cells
    }
    if {!$passes || [get_property $cell is_clock_gate]} {
      lappend sinks $load
      if {!$from_tree} {
        lappend unbuffered $load_name
      }
    }
    if {$passes} {
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        lappend pending $output
      }
    }
  }
}

# Slew at every pin, worst of rise and fall
set worst -1.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}

set figures [format "worst %.1f ps at %s, %d of %d clock pins over %s ps, parasitics %s" \
  $worst $worst_pin $over [llength $tree_pins] $limit $parasitics]
if {[llength $sinks] == 0} {
  result FAIL "no clock sinks found from [llength [all_clocks]] clocks"
}
if {[llength $unbuffered] > 0} {
  result FAIL "no clock tree: [llength $unbuffered] of [llength $sinks] clock sinks hang straight from a\
    clock port or clock gate, such as [lindex $unbuffered 0] ($tree_cells buffers and inverters); $figures"
}
if {$over > 0} {
  result FAIL $figures
}
result PASS $figures
