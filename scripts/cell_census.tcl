# Cell counts and areas of one level's database, one figure a line
#
# Reads CENSUS_DB (a database, or a DEF with the LEFs in CENSUS_LEFS) and
# writes CENSUS_OUT. Taps, fillers and decaps are placed cells but no logic,
# so they count in no cell figure. Macros and partitions count apart, by name.

set db_file $::env(CENSUS_DB)
if {![file exists $db_file]} {
  puts "census: $db_file is missing"
  exit 1
}
if {[file extension $db_file] eq ".def"} {
  foreach lef $::env(CENSUS_LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_names $::env(CENSUS_HOLD_NAMES)

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set figures [dict create cells 0 slvt_cells 0 lvt_cells 0 rvt_cells 0 other_vt_cells 0 \
  cell_area_um2 0.0 tap_cells 0 tap_area_um2 0.0 filler_cells 0 filler_area_um2 0.0 macros 0 macro_area_um2 0.0 \
  hold_buffers 0 hold_buffer_area_um2 0.0 unplaced 0]
set blocks [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $master]
  if {![$inst isPlaced]} {
    dict incr figures unplaced
  }

  # Macros and partitions
  if {[$master isBlock]} {
    dict incr blocks $name
    dict incr figures macros
    dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + $area}]
    continue
  }

  # Taps, fillers and decaps
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} {
    dict incr figures tap_cells
    dict set figures tap_area_um2 [expr {[dict get $figures tap_area_um2] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    dict incr figures filler_cells
    dict set figures filler_area_um2 [expr {[dict get $figures filler_area_um2] + $area}]
    continue
  }

  # Logic cells by threshold voltage
  dict incr figures cells
  dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $area}]
  if {[regexp {_SL$} $name]} {
    dict incr figures slvt_cells
  } elseif {[regexp {_L$} $name]} {
    dict incr figures lvt_cells
  } elseif {[regexp {_R$} $name]} {
    dict incr figures rvt_cells
  } else {
    dict incr figures other_vt_cells
  }

  # Buffers that hold repair put in, known by their names
  if {[regexp $hold_names [$inst getName]]} {
    dict incr figures hold_buffers
    dict set figures hold_buffer_area_um2 [expr {[dict get $figures hold_buffer_area_um2] + $area}]
  }
}

# Core, from the rows
set core [$block getCoreArea]
dict set figures core_area_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
dict set figures die_area_um2 [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set out [open $::env(CENSUS_OUT) w]
puts $out "level [$block getName]"
puts $out "database $db_file"
dict for {key value} $figures {
  if {[string match *_um2 $key]} {
    puts $out [format "%s %.3f" $key $value]
  } else {
    puts $out "$key $value"
  }
}
dict for {name count} $blocks {
  puts $out "block $name $count"
}
close $out
puts "census of [$block getName]: [dict get $figures cells] cells, written to $::env(CENSUS_OUT)"
