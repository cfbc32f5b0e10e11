# Placement

source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports

# Read the constraints again and keep what they print, because a name that matches nothing is only a warning.
set sdc_messages ""
with_output_to_variable sdc_messages {
  read_constraints
}
set unmatched [regexp -all -line {not found|matches nothing|no (port|pin|cell|net|clock)s? match} $sdc_messages]

# set layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place
global_placement -timing_driven -density $place_density

# Buffer every port, because sign-off wants a buffer between each switching port and the logic,
# and the partitions drive some outputs straight from a register.
estimate_parasitics -placement
buffer_ports

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize
detailed_placement

# Repair setup on the placed netlist, so that the figures show what the RTL leaves for the clock tree stage.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Measure utilization as cell area over core area less macro area, taps and repair buffers included.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# report timing at the slow corner
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# List the worst paths with their logic depth.
set path_file [open $reports/place_worst_paths.txt w]
puts $path_file "slack_ps levels start end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set outputs 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  puts $path_file [format "%.1f %d %s %s" [get_property $path_end slack] [expr {$outputs - 1}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $path_file

# summarize
set summary [list \
  [format "cells %d" $cells] \
  [format "slvt_percent %.1f" [expr {100.0 * $slvt_cells / $cells}]] \
  [format "utilization_percent %.1f" $utilization] \
  [format "setup_wns_ps %.1f" [worst_slack -max]] \
  [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" [worst_slack -min]]]
if {[info exists core_utilization]} {
  lappend summary [format "utilization_target_percent %.1f" $core_utilization]
}
set summary_file [open $reports/place_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

# Fail on unconstrained endpoints and on constraints that name nothing.
set setup_messages ""
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks
}

# An asynchronous input has no input delay, only a set_max_delay, so it may be missing from the delays
# when it is listed as asynchronous and its paths are timed by that bound.
set delay_messages ""
with_output_to_variable delay_messages {
  check_setup -verbose -no_input_delay
}
set missing_delay {}
foreach line [split $delay_messages \n] {
  set port [string trim $line]
  if {$port eq "" || [string match Warning* $port]} {
    continue
  }
  if {[info exists asynchronous_inputs] && $port in $asynchronous_inputs
      && [llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
    puts "place: $port is asynchronous and bounded by its maximum delay"
    continue
  }
  lappend missing_delay $port
}
if {[llength $missing_delay]} {
  append setup_messages "Inputs without an input delay or a bound: $missing_delay\n"
}
puts $setup_messages
set setup_file [open $reports/place_check_setup.rpt w]
puts $setup_file $sdc_messages
puts $setup_file $setup_messages
close $setup_file

if {$unmatched} {
  error "place: the constraints name $unmatched objects that do not exist (see $reports/place_check_setup.rpt)"
}
if {[string trim $setup_messages] ne ""} {
  error "place: check_setup is not clean (see $reports/place_check_setup.rpt)"
}

# save
record_stage place - -
write_db $::env(STAGE_OUTPUT)
write_def $::env(BUILD_DIR)/place.def
write_verilog $::env(BUILD_DIR)/place.v
