# A buffer on every data input that global placement left without one, and
# a delay at the root of scan_en

source [file dirname [info script]]/input_buffers.tcl
set block [ord::get_db_block]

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
