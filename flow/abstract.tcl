# Partition views

source [file join [file dirname [info script]] open.tcl]

# write the outline, pins and obstructions
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# write the timing model of this session's corner
if {[info exists ::env(VIEW_LIB)]} {
  estimate_parasitics -placement
  write_timing_model $::env(VIEW_LIB)
}
