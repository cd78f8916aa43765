# After the clock tree: SRAMs checked on the register tree, then repair
# against the port budgets measured on the built tree

source [file dirname [info script]]/repair_options.tcl
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Each SRAM clock pin must hang on the register tree, from the clock port
# through tree buffers alone, and so be balanced with the registers. With its
# skew bounded the tree builder does so; unbounded, it gave the SRAMs a branch
# of their own some 200 ps ahead of the registers.
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm clk]
  if {[[$inst getMaster] getType] ne "BLOCK" || $clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set levels 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 941 "SRAM [$inst getName] is clocked through [$net getName], off the register tree."
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr levels
  }
  utl::info FLW 942 "SRAM [$inst getName] hangs [expr {$levels}] buffers below [$net getName]."
}

# Port budgets count from the mean arrival at the registers, which the SDC
# measures once it knows the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement
