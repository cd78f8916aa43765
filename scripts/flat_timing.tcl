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

# Port budgets as the session holds them, read back through write_sdc: the
# clock, clock edge and reference pin of every input and output delay
proc record_budget {direction args} {
  global budgets
  set line "set_${direction}_delay $args"
  set clock ""
  set edge rise
  set pin ""
  set words {}
  while {[llength $args] > 0} {
    set args [lassign $args word]
    switch -- $word {
      -clock { set args [lassign $args clock] }
      -clock_fall { set edge fall }
      -reference_pin { set args [lassign $args pin] }
      -min - -max - -rise - -fall - -add_delay - -source_latency_included - -network_latency_included {}
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    result FAIL "port budget not understood: $line"
  }
  foreach port [lindex $words 1] {
    dict set budgets $direction $port [list $clock $edge $pin] 1
  }
}

set budgets {input {} output {}}
set channel [file tempfile written_sdc .sdc]
close $channel
write_sdc $written_sdc
set channel [open $written_sdc]
set written [read $channel]
close $channel
file delete $written_sdc
set reader [interp create -safe]
$reader eval {
  proc unknown {args} {}
  proc get_clocks {args} { lindex $args end }
  proc get_pins {args} { lindex $args end }
  proc get_ports {args} { lindex $args end }
}
interp alias $reader set_input_delay {} record_budget input
interp alias $reader set_output_delay {} record_budget output
if {[catch {$reader eval $written} message]} {
  result FAIL "constraints not read back: $message"
}
interp delete $reader

# Ports grouped by the one clock edge and reference pin that all their delays
# count from
proc port_objects {ports} {
  set objects {}
  foreach port $ports {
    dict set objects [get_full_name $port] $port
  }
  return $objects
}
set port_object [dict merge [port_objects [all_inputs]] [port_objects [all_outputs]]]
set groups {}
dict for {direction ports} $budgets {
  dict for {port references} $ports {
    if {![dict exists $port_object $port]} {
      result FAIL "$direction delay on $port, which is no port of $::env(FLAT_TOP)"
    }
    if {[dict size $references] == 1} {
      dict lappend groups [list $direction {*}[lindex [dict keys $references] 0]] [dict get $port_object $port]
    }
  }
}

# Late minus early clock arrival at a reference pin, for one clock edge
proc reference_spread {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set arrivals {}
  foreach line [split $text \n] {
    if {[string first "($clock $mark) " $line] != 0} continue
    foreach {match transition early late} [regexp -all -inline {([rf]) (\S+):(\S+)} $line] {
      if {$early ne "---" || $late ne "---"} {
        lappend arrivals $early $late
      }
    }
  }
  if {[llength $arrivals] != 2 || ![string is double -strict [lindex $arrivals 0]] \
      || ![string is double -strict [lindex $arrivals 1]]} {
    result FAIL "no single arrival of $clock $edge at reference pin $pin: [string trim $text]"
  }
  return [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
}

proc path_name {end} {
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# Port to port. Where an input's and an output's budgets count from the same
# reference pin, the timer launches at that pin's late arrival and captures at
# its early one, and gives no reconvergence credit, though both are one clock
# edge at one pin. We add the pin's late-minus-early spread back to those
# paths, setup and hold, so the pin's latency cancels as it does in sign-off.
# They are timed here, before the main pass, and then cut from it, so each
# path is timed once. Every other port pair keeps the timer's reading.
set ports_worst {max {} min {}}
set ports_missed {max {} min {}}
set cuts {}
dict for {key inputs} $groups {
  lassign $key direction clock edge pin
  if {$direction ne "input" || $pin eq ""} continue
  set output_key [list output $clock $edge $pin]
  if {![dict exists $groups $output_key]} continue
  set outputs [dict get $groups $output_key]
  set spread [reference_spread $pin $clock $edge]
  set found {}
  foreach side {max min} {
    set ends [find_timing_paths -from $inputs -to $outputs -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} continue
    set end [lindex $ends 0]
    set timed [get_property $end slack]
    set slack [expr {$timed + $spread}]
    lappend found [format "%s %.1f ps (%.1f ps as timed) %s" \
      [dict get {max setup min hold} $side] $slack $timed [path_name $end]]
    set worst [dict get $ports_worst $side]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      dict set ports_worst $side [list $slack [path_name $end]]
    }
    if {$slack < 0} {
      foreach missed_end [find_timing_paths -from $inputs -to $outputs -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {-$spread}]] {
        set endpoint [get_full_name [get_property $missed_end endpoint]]
        set missed [expr {[get_property $missed_end slack] + $spread}]
        if {![dict exists $ports_missed $side $endpoint] || $missed < [dict get $ports_missed $side $endpoint]} {
          dict set ports_missed $side $endpoint $missed
        }
      }
    }
  }
  puts [format "flat_timing: inputs to outputs on %s from %s, %.1f ps spread credited: %s" \
    $clock $pin $spread [expr {[llength $found] ? [join $found {; }] : "no path"}]]
  lappend cuts $inputs $outputs
}
foreach {inputs outputs} $cuts {
  set_false_path -from $inputs -to $outputs
}

# Slack, worst path of each kind, the port pairs above left out
proc worst_path {kind} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list "" "no path"]
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [path_name $end]]
}

# An output that misses on a path from a register too counts once in the TNS,
# at its worse slack
proc with_ports {side} {
  global ports_worst ports_missed port_object
  lassign [worst_path $side] slack path
  set tns [total_negative_slack -$side]
  lassign [dict get $ports_worst $side] ports_slack ports_path
  if {$ports_slack ne "" && ($slack eq "" || $ports_slack < $slack)} {
    set slack $ports_slack
    set path $ports_path
  }
  dict for {endpoint missed} [dict get $ports_missed $side] {
    set ends [find_timing_paths -to [dict get $port_object $endpoint] -path_delay $side -group_path_count 1 \
      -sort_by_slack]
    set other [expr {[llength $ends] ? min(0.0, [get_property [lindex $ends 0] slack]) : 0.0}]
    set tns [expr {$tns + min(0.0, $missed - $other)}]
  }
  return [list $slack $path $tns]
}

lassign [with_ports max] setup setup_path setup_tns
lassign [with_ports min] hold hold_path hold_tns
if {$setup eq "" || $hold eq ""} {
  result FAIL "no timed path (setup: $setup_path, hold: $hold_path)"
}
set figures [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f); worst setup %s, worst hold %s" \
  $setup $setup_tns $hold $hold_tns $setup_path $hold_path]

if {$trial} {
  result FAIL "parasitics missing ([join $missing_spefs {, }]), trial without them: $figures"
}
if {$setup < 0 || $hold < 0} {
  result FAIL $figures
}
result PASS $figures
