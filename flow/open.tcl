# Libraries and design

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/$level.tcl
source $flow_dir/settings/outline.tcl
lassign [dict get $outline_die $level] die_width die_height
set_thread_count $::env(FLOW_THREADS)

# Read the slow libraries, and the fast ones too where a stage repairs hold.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# read the last stage, or the netlist with its technology, cells and macros
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

# Read the constraints, with port budgets from the mean clock arrival once the tree stands.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints

# set wire models
source $platform/setRC.tcl

# Price clock wires as M5, where the tree is routed, because the platform's clock estimate is near three times its resistance.
set_wire_rc -clock -layer M5
source $flow_dir/record.tcl

# Options that the make include gives for the place-and-route tool in use, empty for plain OpenROAD
set ::hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
