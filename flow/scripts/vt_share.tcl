# SLVT share of the routed database, after the last repairs
#
# Setup repair swaps cells to SLVT wherever that is the cheapest move, and
# leaves many of them on paths that later gained slack. The cells with the
# most setup slack go back to LVT, which has the same footprint and pins, so
# no wire changes, until the share is VT_SHARE_PCT of the cells. A swapped
# cell that ends under VT_SHARE_MARGIN_PS of slack is taken back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_after.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(VT_SHARE_MARGIN_PS)

proc output_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Cells and SLVT cells, without taps and fill
set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    lappend slvt $inst
  }
}
set goal [expr {int(floor($::env(VT_SHARE_PCT) / 100.0 * $cells))}]
set setup_before [worst_slack -max]
utl::info FLW 980 [format "SLVT %d of %d cells (%.2f%%), goal %d; setup %.1f ps" \
  [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] $goal $setup_before]

# Most slack first
set rated {}
foreach inst $slvt {
  set slack [output_slack $inst]
  if {$slack ne "" && $slack > $margin} {
    lappend rated [list $slack $inst]
  }
}
set rated [lsort -real -decreasing -index 0 $rated]

set swapped {}
set need [expr {[llength $slvt] - $goal}]
foreach entry $rated {
  if {[llength $swapped] >= $need} {
    break
  }
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set lvt [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
  if {$lvt eq "NULL"} {
    continue
  }
  $inst swapMaster $lvt
  lappend swapped [list $inst $master]
}

# Take back the swaps that left a cell under the margin
set back 0
foreach entry $swapped {
  lassign $entry inst master
  set slack [output_slack $inst]
  if {$slack ne "" && $slack < $margin} {
    $inst swapMaster $master
    incr back
  }
}

set share [expr {100.0 * ([llength $slvt] - [llength $swapped] + $back) / $cells}]
utl::info FLW 981 [format "%d cells to LVT, %d taken back; SLVT %.2f%%, setup %.1f ps, hold %.1f ps" \
  [llength $swapped] $back $share [worst_slack -max] [worst_slack -min]]
if {$share > $::env(VT_SHARE_PCT)} {
  utl::warn FLW 982 [format "SLVT share %.2f%% stays over %.1f%%" $share $::env(VT_SHARE_PCT)]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
