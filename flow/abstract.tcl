# Partition views

set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] open.tcl]

# write the outline, pins and obstructions
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# Time the routed wires, so that the model carries the tree's real latency.
if {[info exists ::env(VIEW_LIB)]} {
  read_spef $::env(BUILD_DIR)/final.spef
  report_clock_skew
  write_timing_model $::env(VIEW_LIB)
}
