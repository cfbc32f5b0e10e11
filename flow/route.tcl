# Routing

source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup -hold
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt

# fill and report
set fillers {}
foreach flavor {R L SL} {
  lappend fillers DECAPx10_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
write_db $::env(STAGE_OUTPUT)
write_def $::env(BUILD_DIR)/final.def
