# Scan chains stitched by location after global placement
#
# SCAN_CHAINS lists each chain as clock, scan input port and scan output port.
# A clock's flops are taken in a serpentine over bands of rows and cut into as
# many chains of equal length as the clock has. Chains never cross a clock, so
# no lockup latch is needed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net on a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 931 "Scan flop [$inst getName] has no clock port behind it."
  }
  dict lappend flops $clock $inst
}

# Chains per clock, in the order given
set chains_of [dict create]
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
  dict lappend chains_of $clock [list $scan_in $scan_out]
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 932 "Scan flops on $clock, which has no chain."
  }
}

# Serpentine: bands of rows from south to north, running east and west in turn
set band [expr {$::env(SCAN_BAND_ROWS) * 0.27 * $dbu}]
dict for {clock chains} $chains_of {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set count [llength $chains]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]

    # Scan input, then each QN into the next SI
    set net [port_net $block $scan_in]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $ordered $index]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # The RTL ties the scan output low. Walk back through the port buffer to
    # the tie cell and move the load next to it onto the last QN.
    set load [$block findBTerm $scan_out]
    set tie_net [port_net $block $scan_out]
    while 1 {
      set driver [net_driver $tie_net]
      if {$driver eq "NULL"} {
        utl::error FLW 933 "Port $scan_out has no driver."
      }
      set driver_master [[[$driver getInst] getMaster] getName]
      if {[string match TIELO* $driver_master]} {
        break
      }
      if {![string match BUF* $driver_master]} {
        utl::error FLW 934 "Port $scan_out is driven by $driver_master, not a tie cell."
      }
      set load [[$driver getInst] findITerm A]
      set tie_net [$load getNet]
    }
    $load disconnect
    $load connect $net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 935 "Chain $scan_in to $scan_out on $clock: [expr {$last - $first + 1}] flops."
  }
}
