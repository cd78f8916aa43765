# A buffer on every data input that global placement left without one, and
# a delay at the root of scan_en

source [file dirname [info script]]/input_buffers.tcl
set block [ord::get_db_block]

# Port buffers stay through repair
#
# Setup repair after placement took the buffer off ray_valid, whose port then
# met logic directly, and sign-off wants a buffer at every port that switches.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
utl::info FLW 962 "Kept $kept port buffers out of repair."

# Delay at the root of scan_en
#
# scan_en reaches every scan flop and clock gate, and in the flow's SDC its
# hold counts from 0 ps at the port. Where its tree came out short, hold
# repair padded the SE pins one by one (3,569 buffers, 13.5% of the cell
# area). A chain of FLOW_SCAN_ENABLE_CHAIN buffers right behind the port's
# own buffer delays them all at once; its setup is bounded at the shift
# period, so the chain costs nothing there.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$scan_enable getITerms] 0] getInst]
set root [[$port_buffer findITerm Y] getNet]
for {set link 0} {$link < $::env(FLOW_SCAN_ENABLE_CHAIN)} {incr link} {
  insert_buffer -net [$root getName] -buffer_cell $::env(FLOW_DELAY_BUFFER) -buffer_name scan_delay -net_name scan_delay
}
utl::info FLW 961 "Put $::env(FLOW_SCAN_ENABLE_CHAIN) buffers behind [$port_buffer getName] on scan_en."
