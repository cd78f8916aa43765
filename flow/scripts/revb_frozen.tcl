# Objects that revision B freezes, one a line, from one stage's database

read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]
set lines {}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Clock nets, every pin on them, and the cells that hold those pins
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$iterm getName]
    lappend lines "cell [$inst getName] [place_of $inst]"
  }
  lappend lines "net [$net getName] [lsort $pins]"
}

# Macros, partitions and pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lines "macro [$inst getName] [place_of $inst]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
lappend lines "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax] core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

set lines [lsort -unique $lines]
set out [open $::env(REPORTS_DIR)/revb_frozen_$::env(FLOW_STAGE).txt w]
puts $out [join $lines "\n"]
close $out
puts "revb_frozen: [llength $lines] objects of $::env(FLOW_STAGE) written"
