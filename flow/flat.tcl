# Flat timing across the hierarchy

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set top_dir $::env(FLAT_TOP_DIR)
set sdc $::env(FLAT_SDC)

# read one corner's libraries, the cells and every level's routed netlist
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach level {ec_lane ec_estimator} {
  read_verilog build/$level/final.v
}
read_verilog $top_dir/final.v

# Keep the hierarchy, because each partition's parasitics are read under its instance.
link_design -hier griffin_ec

# Read the parasitics of the top and of each partition copy ahead of the constraints, so that the port budgets
# count from the mean clock arrival of the routed wires.
read_spef $top_dir/final.spef
foreach inst {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $inst build/ec_lane/final.spef
}
read_spef -path u_est build/ec_estimator/final.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the constraints as the timer read them, so that a check can hold the port budgets to a revision's own.
if {[info exists ::env(FLAT_SDC_OUT)]} {
  write_sdc $::env(FLAT_SDC_OUT)
}

# report
set file [open $report w]
puts $file "flat timing of griffin_ec from $top_dir, mode $mode, corner $corner"
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $file [format "hold_tns_ps %.1f" [total_negative_slack -min]]
foreach delay {max min} {
  puts $file "worst $delay paths: slack_ps start end"
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 40 -sort_by_slack -endpoint_path_count 1] {
    puts $file [format "%.1f %s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# list the worst paths through each partition's edge
foreach delay {max min} {
  puts $file "worst $delay paths across a partition edge: slack_ps start end"
  set crossing {}
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_est} {
    foreach path_end [find_timing_paths -path_delay $delay -through [get_pins $instance/*] -group_path_count 10 \
                        -sort_by_slack -endpoint_path_count 1] {
      lappend crossing [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]]]
    }
  }
  foreach path [lrange [lsort -real -index 0 $crossing] 0 19] {
    puts $file [format "%.1f %s %s" {*}$path]
  }
}
close $file
puts "flat: mode $mode corner $corner setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# fail on any violation
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error "flat: griffin_ec misses timing in mode $mode at the $corner corner"
}
