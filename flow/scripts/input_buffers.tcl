# A buffer on every data input that has none
#
# Port buffering passes over an input whose only load is the gate that holds
# it off during reset (load_valid and done_ready at the top), and sign-off
# wants a buffer at every port that switches. Each such input gets the cell
# that port buffering chose for the others.

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUF} [[$first getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact [get_clocks -quiet] [$bterm getName]] >= 0 || [string match *clk [$bterm getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(FLOW_PORT_BUFFER) -buffer_name input -net_name net
  incr buffered
}
utl::info FLW 960 "Buffered $buffered input ports that had no buffer."
