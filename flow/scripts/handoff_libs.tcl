# Libraries and abstracts that the hand-off sessions read

# Corner names of the flow and of the hand-off files
set handoff_corners {slow ss typical tt fast ff}

# The kit's cells at one corner, the level's own SRAM view and, at the top,
# the partitions' hand-off views of the same revision
proc read_corner_libraries {corner} {
  set kit [dict get {slow WC typical TC fast BC} $corner]
  set files $::env(${kit}_NLDM_LIB_FILES)
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    lappend files {*}[lsearch -all -inline -glob $::env(ADDITIONAL_LIBS) $::env(PLATFORM_DIR)/*]
  }
  if {[info exists ::env(HANDOFF_PARTITIONS)]} {
    foreach folder $::env(HANDOFF_PARTITIONS) {
      lappend files $folder/[file tail $folder]_[dict get $::handoff_corners $corner].lib
    }
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

proc read_abstracts {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach file [lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/*] {
      read_lef $file
    }
  }
  if {[info exists ::env(HANDOFF_PARTITIONS)]} {
    foreach folder $::env(HANDOFF_PARTITIONS) {
      read_lef $folder/[file tail $folder].lef
    }
  }
}
