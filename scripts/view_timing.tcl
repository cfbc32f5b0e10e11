# Port timing of a routed level

set level $::env(VIEW_LEVEL)
set report_file $::env(VIEW_REPORT)

# read the corner's libraries, the final netlist and the views constraints
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $level
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Take the budgets off the ports, so that every figure counts from the clock pin's edge as a model's arcs do.
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set inputs [lmap port [all_inputs] {expr {[lsearch -exact $clock_ports $port] < 0 ? $port : [continue]}}]
set outputs [all_outputs]
unset_input_delay $inputs
unset_output_delay $outputs

# A model carries no clock uncertainty, which the parent's constraints add.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set report [open $report_file w]
set measured 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs

  # Setup and hold of an input are the margins that a zero input delay leaves, counted back to the clock edge.
  foreach port $inputs {
    foreach {kind delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 8 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint_clock]] ne $name} {
          continue
        }
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        if {$kind eq "setup"} {
          set value [expr {$arrival - $required + $period}]
        } else {
          set value [expr {$required - $arrival}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts $report "[get_full_name $port] $name $kind [format %.3f $worst]"
        incr measured
      }
    }
  }

  unset_input_delay -clock $clock $inputs
}

# The parent derates the model's delay arcs by its own OCV, so clock to output is timed without the block's derates.
# It derates no check arc, so setup and hold above keep them.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set_output_delay 0 -clock $clock $outputs
  # Clock to output is the arrival at the port, the latest for the max arc and the earliest for the min arc.
  foreach port $outputs {
    foreach {kind delay} {output_max max output_min min} {
      set worst ""
      foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 8 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path startpoint_clock]] ne $name} {
          continue
        }
        set arrival [get_property $path arrival]
        if {$worst eq "" || ($kind eq "output_max" ? $arrival > $worst : $arrival < $worst)} {
          set worst $arrival
        }
      }
      if {$worst ne ""} {
        puts $report "[get_full_name $port] $name $kind [format %.3f $worst]"
        incr measured
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}
puts $report "measured $measured"
close $report
puts "view timing: $measured figures of $level in $report_file"
