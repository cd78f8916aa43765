# Partition supply grid: M1 and M2 rails, M5 and M6 straps, pins on M6
#
# The parent lands via stacks on the M6 straps from its own M9 straps, so M6
# carries the whole partition current between landing points.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across each macro onto its M4 supply bars
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend memory_cells [$master getName]
  }
}
if {[llength $memory_cells] > 0} {
  define_pdn_grid -macro -name memory -cells [lsort -unique $memory_cells] -voltage_domains CORE
  add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid memory -layers {M4 M5}
  add_pdn_connect -grid memory -layers {M5 M6}
}
