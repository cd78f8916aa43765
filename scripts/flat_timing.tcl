# Flat timing of the whole hierarchy at one corner and mode
#
# The top's netlist is linked with each partition's netlist, and every copy of
# a partition takes that partition's parasitics under its instance path, so
# paths across the boundaries are timed cell by cell on both sides.

set label $::env(FLAT_LABEL)

proc result {verdict message} {
  global label
  puts "flat_timing $label: $verdict $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Inputs: FLAT_PARTITIONS holds module, netlist and parasitics for each
# partition; parasitics may be missing only in a trial run
set missing {}
foreach file [concat $::env(FLAT_NETLIST) $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
set spefs [list $::env(FLAT_SPEF)]
foreach {module netlist spef} $::env(FLAT_PARTITIONS) {
  if {![file exists $netlist]} {
    lappend missing $netlist
  }
  lappend spefs $spef
}
if {[llength $missing] > 0} {
  result FAIL "inputs missing: [join $missing {, }]"
}
set missing_spefs {}
foreach spef $spefs {
  if {![file exists $spef]} {
    lappend missing_spefs $spef
  }
}
set trial [expr {[llength $missing_spefs] > 0}]
if {$trial && $::env(FLAT_TRIAL) ne "1"} {
  result FAIL "parasitics missing: [join $missing_spefs {, }]"
}

# Design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
foreach {module netlist spef} $::env(FLAT_PARTITIONS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics: the top's, then each copy of each partition
if {!$trial} {
  read_spef $::env(FLAT_SPEF)
  foreach {module netlist spef} $::env(FLAT_PARTITIONS) {
    set copies [get_cells -quiet -filter "ref_name == $module" *]
    if {[llength $copies] == 0} {
      result FAIL "no instance of $module in $::env(FLAT_TOP)"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $spef
    }
  }
}

# Constraints. The SDC counts port budgets from the mean clock arrival at the
# registers only when told that the tree is built, and from the clock port
# otherwise, which is about 520 ps early at the slow corner. The mean is taken
# over every register of the flat design, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [get_clocks *] {
    puts [format "flat_timing: %s mean arrival at the registers %.1f ps" \
      [get_full_name $clock] [mean_clock_arrival [get_full_name $clock]]]
  }
}

# The mean arrival leaves stale net models on the ports, which set_load in the
# SDC then misses, so the top's parasitics are read again
if {!$trial} {
  read_spef $::env(FLAT_SPEF)
}

# The top's constraints see each partition as a block. The SRAMs inside take
# the derate that the slice's own constraints give their typical-only view.
set macros [get_lib_cells -quiet */fakeram_256x128]
if {[llength $macros] > 0} {
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay -cell_check 1.10 $macros
}

# Slack, worst path of each kind
proc worst_path {kind} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list "" "no path"]
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] \
    "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"]
}

lassign [worst_path max] setup setup_path
lassign [worst_path min] hold hold_path
if {$setup eq "" || $hold eq ""} {
  result FAIL "no timed path (setup: $setup_path, hold: $hold_path)"
}
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set figures [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f); worst setup %s, worst hold %s" \
  $setup $setup_tns $hold $hold_tns $setup_path $hold_path]

if {$trial} {
  result FAIL "parasitics missing ([join $missing_spefs {, }]), trial without them: $figures"
}
if {$setup < 0 || $hold < 0} {
  result FAIL $figures
}
result PASS $figures
