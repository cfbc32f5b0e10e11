# Routing

source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
set build $::env(BUILD_DIR)

# route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set messages ""
with_output_to_variable messages {
  global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt
}
puts $messages

# Read the constraints again on the global routes, so that the mean clock arrival counts the wires.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

# Stop before detailed routing on gcell edges short of free tracks, and where the router warns that demand
# passes what detailed routing can fill (GRT-9012); the figure is the edges short, else the tracks over 115%.
set overflow 0
set crowded 0
regexp {(\d+) gcell edges short of free tracks} $messages -> overflow
regexp {With (\d+) tracks over 115%} $messages -> crowded
set congested [expr {$overflow || [string match *GRT-9012* $messages]}]
record_stage global_route [expr {$overflow ? $overflow : ($congested ? "${crowded}t" : 0)}] -
if {$congested} {
  write_db $build/global_route_congested.odb
  error "route: global routing is congested ($overflow gcell edges short of free tracks, $crowded tracks over 115%)"
}

# repair on the global routes
# Slew and capacitance are repaired with 10% margin, since sign-off's extraction read a hold buffer's output
# 7 ps over the 320 ps limit where the flow's estimate had it under; hold buffers added last get a second pass.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
record_stage repair $overflow -

# Fill the rows before detailed routing, because decaps added after it can break spacing to the wires.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers DECAPx10_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

# Count the markers, and stop on a report that has text but no marker it can read.
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    error "route: $reports/route_drc.rpt has text but no violation this stage can count"
  }
}

# The kit's technology LEF has no antenna rules and no diode cell, so this check stands in for a repair.
check_antennas -report_file $reports/route_antenna.rpt

# Save the routed layout before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

# extract and time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $build/final.spef
}
read_constraints
report_clock_skew > $reports/route_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
record_stage route $overflow $violations

if {$violations} {
  error "route: the router left $violations violations (see $reports/route_drc.rpt)"
}
