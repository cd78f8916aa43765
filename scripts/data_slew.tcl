# Data slew of one level at one corner and mode
#
# Reads the slew at every pin off the clock network and holds it to a fixed
# limit. The limit comes from the command line and never from the SDC, so a
# layout timed against a looser set_max_transition is still caught.

set label $::env(DATA_SLEW_LABEL)
set limit $::env(DATA_SLEW_LIMIT_PS)

proc result {verdict message} {
  global label
  puts "data_slew $label: $verdict $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Inputs
if {$::env(DATA_SLEW_SPEF) eq ""} {
  result FAIL "no parasitics given, and the check reads only extracted ones"
}
foreach file [concat $::env(DATA_SLEW_DB) $::env(DATA_SLEW_LIBS) $::env(DATA_SLEW_SDC) $::env(DATA_SLEW_SPEF)] {
  if {![file exists $file]} {
    result FAIL "input $file is missing"
  }
}
foreach lib $::env(DATA_SLEW_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(DATA_SLEW_DB)] eq ".def"} {
  foreach lef $::env(DATA_SLEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(DATA_SLEW_DB)
} else {
  read_db $::env(DATA_SLEW_DB)
}
read_sdc $::env(DATA_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DATA_SLEW_SPEF)

# Parasitics of another layout leave drivers bare, and their slews would read low
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result FAIL "no report of the parasitics' annotation"
}
if {$bare + $partial > 0} {
  result FAIL "parasitics miss $bare drivers and cover $partial in part"
}

# Slew at every data pin and port, worst of rise and fall
set worst -1.0
set worst_pin ""
set over [dict create]

proc judge {pin slew} {
  global worst worst_pin over limit
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? [get_full_name $pin] : [get_full_name $net]}]
    dict lappend over $net_name [list [get_full_name $pin] $slew]
  }
}

# Supply ports carry no signal
set block [ord::get_db_block]
set ports {}
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
    lappend ports $port
  }
}

set measured 0
set held {}
foreach pin [concat [get_pins -hierarchical *] $ports] {
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  incr measured
  set slew [get_property $pin slew_max]
  if {$slew == 0} {
    lappend held $pin
    continue
  }
  judge $pin $slew
}
if {$measured == 0} {
  result FAIL "no data pins found"
}

# Each mode holds scan_en constant, which leaves its tree without a slew. The
# pins left at zero are read again with the case analysis lifted, because
# that net still switches. Those still at zero are tied.
unset_case_analysis [all_inputs]
set tied 0
foreach pin $held {
  set slew [get_property $pin slew_max]
  if {$slew == 0} {
    incr tied
    continue
  }
  judge $pin $slew
}

# Nets over the limit, worst first, ten at most
set nets {}
set pins_over 0
dict for {net pins} $over {
  incr pins_over [llength $pins]
  set net_worst [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
  lappend nets [list $net $net_worst [llength $pins]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $nets] 0 9] {
  lassign $item net net_worst count
  puts [format "  %s: net %s, %.1f ps at %d %s" $label $net $net_worst $count [expr {$count == 1 ? "pin" : "pins"}]]
}

set figures [format "worst %.1f ps at %s, %d of %d data pins on %d nets over %s ps\
  (%d read with the case analysis lifted, %d tied off), extracted parasitics" \
  $worst $worst_pin $pins_over $measured [llength $nets] $limit [expr {[llength $held] - $tied}] $tied]
if {$pins_over > 0} {
  result FAIL $figures
}
result PASS $figures
