# Clock arrivals of a routed level

set platform $::env(PLATFORM_DIR)
set level $::env(CLOCK_LEVEL)
set layouts $::env(CLOCK_LAYOUTS)
set report $::env(CLOCK_REPORT)

# read the slow corner and the abstracts
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}

# read the routed netlists, the constraints and the parasitics
set flat [expr {[info exists ::env(CLOCK_FLAT)] && $::env(CLOCK_FLAT) == 1}]
set partitions {u_lane0 ec_lane u_lane1 ec_lane u_lane2 ec_lane u_lane3 ec_lane u_est ec_estimator}
if {$flat} {
  read_verilog $layouts/ec_lane/final.v
  read_verilog $layouts/ec_estimator/final.v
}
read_verilog $layouts/$level/final.v
if {$flat} {
  link_design -hier $level
} else {
  link_design $level
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $layouts/$level/final.spef
if {$flat} {
  foreach {instance partition} $partitions {
    read_spef -path $instance $layouts/$partition/final.spef
  }
}

# Return the clock pin of the register that holds a path's start or end pin.
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

set file [open $report w]
puts $file "level $level"

# list every register clock pin with its late arrival
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    puts $file "sink $name [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_max_rise]"
    incr count
  }
  puts "clock_arrivals: $level $name $count register clock pins"
}

# list the partitions' clock pins at the top
if {!$flat} {
  foreach cell [get_cells -quiet {u_lane* u_est}] {
    set pin [get_pins -of_objects $cell -filter "name == clk_core"]
    puts $file "block [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_max_rise]"
  }
}

# list the registers on the front-end port paths
set inputs [get_ports -quiet {fe_ref_data* fe_ref_valid fe_rx_data* fe_rx_valid}]
set outputs [get_ports -quiet {fe_res_data* fe_res_valid}]
set registers {}
if {[llength $inputs] > 0} {
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend registers input [register_clock_pin [get_property $path_end endpoint]]
  }
}
if {[llength $outputs] > 0} {
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    lappend registers output [register_clock_pin [get_property $path_end startpoint]]
  }
}
foreach {side pin} $registers {
  if {$pin eq ""} {
    puts $file "port_register $side none"
  } else {
    set cell [get_cells -of_objects $pin]
    puts $file "port_register $side [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_max_rise]"
  }
}
puts "clock_arrivals: $level [expr {[llength $registers] / 2}] front-end port paths"
puts $file "end"
close $file
