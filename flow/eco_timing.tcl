# Timing ECO on the routed layout

source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
set build $::env(BUILD_DIR)

# time the routed layout on its extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $build/eco_input.spef
}
read_constraints
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup_before.rpt

# note every instance and its master, to find what the repair adds or resizes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup with a margin, because sign-off's extraction read a scan input of the top 7.8 ps worse than
# this flow did.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

# Widen hold at the SRAM clock pins for the repair alone, where the level's settings ask for it.
set macro_clocks {}
if {[info exists eco_macro_hold_uncertainty]} {
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold $eco_macro_hold_uncertainty $macro_clocks
}
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
if {[llength $macro_clocks]} {
  unset_clock_uncertainty -hold $macro_clocks
}

# Repair the slew of the new hold buffers with the routing stage's margin, because sign-off read three of them at the
# SRAM inputs 7 ps over the limit.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# drop the wires of every net on a new or resized instance, so that the router connects them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental

# fill the rows again and route the changed nets
set fillers {}
foreach flavor {R L SL} {
  lappend fillers DECAPx10_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64

# count the router's markers
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    error "eco: $reports/eco_drc.rpt has text but no violation this stage can count"
  }
}
check_antennas -report_file $reports/eco_antenna.rpt

# save and time the patched layout
write_db $::env(STAGE_OUTPUT)
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $build/final.spef
}
read_constraints
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
record_stage eco 0 $violations

if {$violations} {
  error "eco: the router left $violations violations (see $reports/eco_drc.rpt)"
}
