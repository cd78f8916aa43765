# Read-back of one level's hand-off files in one mode (FLOW_MODE)
#
# The netlist must link on the kit's cells, the SDC must match and constrain
# it alone, the SPEF must annotate it, and the LEF and Liberty must carry its
# ports. Each failure is counted and the session exits nonzero at the end.

source [file join [file dirname [info script]] handoff_libs.tcl]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_OUT)
set mode $::env(FLOW_MODE)

# Netlist
define_corners slow typical fast
foreach corner {slow typical fast} {
  read_corner_libraries $corner
}
read_abstracts
read_verilog $folder/$name.v
link_design $name

# Constraints, with every query counted. The helper that the mode files
# source is not loaded here, so an SDC that still needs it fails to read.
set misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::misses "QUERY $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $folder/${name}_$mode.sdc} message]} {
  fail "${name}_$mode.sdc does not read: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
foreach miss [lsort -unique $misses] {
  fail "SDC query matches nothing: $miss"
}
if {[llength [all_clocks]] == 0} {
  fail "${name}_$mode.sdc defines no clock"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "unconstrained endpoints (listed above)"
}

# Parasitics, one file a corner
foreach {corner short} $handoff_corners {
  with_output_to_variable text { read_spef -corner $corner $folder/${name}_$short.spef }
  set mismatches [regexp -all -line {^\[WARNING STA-16} $text]
  if {$mismatches > 0} {
    puts $text
    fail "${name}_$short.spef names $mismatches objects that the netlist lacks"
  }
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated} $text -> unannotated] || $unannotated > 0} {
    fail "${name}_$short.spef leaves drivers unannotated: $text"
  }
}
puts [format "$name $mode: setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast one" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Ports of the netlist, by bit
set ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
set ports [lsort $ports]

# Abstract
read_lef $folder/$name.lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $name]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$name.lef has no macro $name"
} else {
  set pins [lsort [lmap term [$master getMTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
  }]]
  if {$pins ne $ports} {
    fail "$name.lef pins differ from the netlist ports ([llength $pins] against [llength $ports])"
  }
}

# Timing views
foreach {corner short} $handoff_corners {
  read_liberty -corner $corner $folder/${name}_$short.lib
  set cell [get_lib_cells -quiet ${name}_$corner/$name]
  if {$cell eq ""} {
    fail "${name}_$short.lib has no cell $name in library ${name}_$corner"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -quiet ${name}_$corner/$name/*] {get_property $pin name}]]
  if {$pins ne $ports} {
    fail "${name}_$short.lib pins differ from the netlist ports ([llength $pins] against [llength $ports])"
  }
}

puts "$name $mode: $failures failures"
if {$failures > 0} {
  exit 1
}
