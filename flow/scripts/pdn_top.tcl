# Top supply grid
#
# Rails and M5/M6 straps in the top's own regions, an M8/M9 mesh over the
# die outside the partitions (the PLL keep-out included, which bars M1 to M7
# only), M9 alone over the partitions, and via stacks from M9 down onto every
# partition's M6 straps. M9 straps of one net are 5 um apart, so each M6
# strap of a partition is fed at least every 5 um along its length. M8 over
# a partition would push the stacks off the other net's M8 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# Straps of each net every 10 um on M8 and every 5 um on M9. At 20 um the
# drop from the bumps to the partitions' straps came to 2.45% on VDD and
# 2.19% on VSS, over the top's 2%. With M9 at 10 um, sign-off read 1.81% and
# 2.00%: over a partition there is no M8, so an M9 strap that no bump covers
# is fed only from the partition's edges or along its 0.29 um M6 straps, and
# each M6 strap carried its current up to 8 um to the nearest stack.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Two columns of cuts a stack keep its M7 pad at 0.63 um across; the whole
# crossing (1.39 um) broke M7's 0.64 um limit on width across the layer
# (M7.W.2, 404 markers in sign-off's sample of the die).
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps join the M9 straps that cross them
define_pdn_grid -macro -name partitions -instances {u_slice.* u_sched} -voltage_domains CORE \
  -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
