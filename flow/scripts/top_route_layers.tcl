# Global routing layers of the top, the repair options and the wire estimates
#
# Two places of the top need more of their tracks than the kit's 25% reserve
# leaves: the channel between u_slice0 and u_slice2, where u_slice0's
# scheduler-side pins rise into the middle band, and the middle band above the
# PLL keep-out, which takes u_slice3's 274 link nets west to the gap beside
# u_slice2 and down to their pins. At 25% on every layer, global routing
# overflowed there (2,725 tracks, GRT-0115). The vertical layers now keep 5%
# back and the horizontal ones 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.05
}

source [file dirname [info script]]/repair_options.tcl
source $::env(FLOW_ESTIMATE_TCL)
