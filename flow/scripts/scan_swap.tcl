# Scan flops in place of the plain ones
#
# Each DFFHQN becomes the SDFH of the same drive and threshold. Both have only
# QN, so the data path keeps its polarity. SE goes to scan_en, and SI stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 920 "Port scan_en is missing or drives nothing."
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Rebuild the instance under its own name with the scan master
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 921 "Registers without a scan twin: [lrange $refused 0 9]"
}
utl::info FLW 922 "Swapped $swapped registers for scan flops."
