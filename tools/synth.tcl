# gatesyn script for one level; tools/synth.mk passes the level in SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# Libraries, standard cells ahead of the macros, since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# Cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops themselves are
# swapped in after the floorplan. FAx1 and HAxp5 are slower than the gates
# they replace at this clock.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_* FAx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Paths between registers are built 5% short of the clock, as a margin for
# what placement and repair lose; left alone, synthesis spends all spare time
# on area.
set_layout_estimate -figures {derate 0.05}

# Registers
# Every register keeps its name and polarity, including the constant and
# duplicate ones, so that the sign-off compare of netlist and RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Counts by kind and threshold voltage
set count [dict create cells 0 macros 0 registers 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr count cells
    set cell_area [get_property $cell area]
    if {$cell_area eq "" || [get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr count registers
    } elseif {[string match ICG* $name]} {
        dict incr count clock_gates
    }
    foreach {vt suffix} {LVT L RVT R SLVT SL} {
        if {[string match *_ASAP7_75t_$suffix $name]} {
            dict incr count $vt
        }
    }
}
set standard [expr {[dict get $count cells] - [dict get $count macros]}]
set logic [expr {$standard - [dict get $count registers] - [dict get $count clock_gates]}]
set summary [open $out/counts.txt w]
puts $summary "level $top"
foreach key {cells macros registers clock_gates} {
    puts $summary "$key [dict get $count $key]"
}
puts $summary "logic $logic"
foreach vt {LVT RVT SLVT} {
    puts $summary [format "%s %d %.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / max(1, $standard)}]]
}
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
