# Final timing by port group

set level $::env(TIMING_LEVEL)
set report_file $::env(TIMING_REPORT)

# Port groups of each level, as its constraints arrange them. A port in no group stops the run. A test case
# gives its own groups.
set port_groups {
  griffin_ec {
    fe_inputs {fe_ref_* fe_rx_*}
    fe_residual {fe_res_*}
    cfg_in {cfg_in_*}
    cfg_out {cfg_out_*}
    scan {scan_*}
    resets {core_rst_n cfg_rst_n}
  }
  ec_lane {
    strip_inputs {live_* bc_*}
    residual {res_*}
    estimator_in {el_*}
    estimator_out {le_*}
    register_bus {reg_*}
    reset {rst_n}
    scan {scan_*}
  }
  ec_estimator {
    lane_in {le_*}
    lane_out {el_*}
    sequencer {seq_*}
    register_bus {reg_*}
    reset {rst_n}
    scan {scan_*}
  }
}
if {[info exists ::env(TIMING_GROUPS)]} {
  set port_groups $::env(TIMING_GROUPS)
} else {
  set port_groups [dict get $port_groups $level]
}

# read one corner's libraries
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# read the routed database, its DEF with the abstracts, or the netlist
if {[info exists ::env(TIMING_DB)]} {
  read_db $::env(TIMING_DB)
} elseif {[info exists ::env(TIMING_DEF)]} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
} else {
  read_verilog $::env(TIMING_NETLIST)
  link_design $level
}

# Read the parasitics ahead of the constraints, because the project's constraints measure the clock tree while
# they are read.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The data arrival of a path end. OpenSTA gives it only on the path's last point.
proc path_arrival {path} {
  if {[catch {get_property $path arrival} arrival]} {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
  }
  return $arrival
}

# Worst slack and timed endpoints of the paths from the inputs and to the outputs of one group
proc group_timing {inputs outputs delay} {
  set worst ""
  set worst_arrival ""
  set endpoints {}
  foreach {side ports} [list -from $inputs -to $outputs] {
    if {![llength $ports]} {
      continue
    }
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
      set slack [get_property $path slack]
      set arrival [path_arrival $path]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$worst_arrival eq "" || $arrival > $worst_arrival} {
        set worst_arrival $arrival
      }
    }
  }
  if {$worst eq ""} {
    return [list none 0 none]
  }
  return [list [format %.2f $worst] [dict size $endpoints] [format %.2f $worst_arrival]]
}

# A port is untimed where no constrained path starts or ends at it.
proc timed {port side} {
  expr {[llength [find_timing_paths $side $port -path_delay max -group_path_count 1 -endpoint_path_count 1]] > 0}
}

set report [open $report_file w]
puts $report "# written by scripts/handoff_timing.tcl"
puts $report "level $level"
puts $report [format "setup_wns %.2f" [worst_slack -max]]
puts $report [format "hold_wns %.2f" [worst_slack -min]]

# time each group
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set grouped $clock_ports
dict for {group patterns} $port_groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    lappend grouped $name
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {![llength $inputs] && ![llength $outputs]} {
    error "handoff timing: group $group of $level matches no port"
  }
  lassign [group_timing $inputs $outputs max] setup setup_count arrival
  lassign [group_timing $inputs $outputs min] hold hold_count
  puts $report "group $group ports [expr {[llength $inputs] + [llength $outputs]}] setup $setup endpoints $setup_count hold $hold endpoints $hold_count arrival $arrival"
  foreach port $inputs {
    if {![timed $port -from]} {
      puts $report "untimed $group [get_full_name $port]"
    }
  }
  foreach port $outputs {
    if {![timed $port -to]} {
      puts $report "untimed $group [get_full_name $port]"
    }
  }
}

# Every signal port must belong to a group, so that none goes unchecked. The database also holds the supplies.
foreach port [get_ports *] {
  if {[get_property $port direction] in {power ground}} {
    continue
  }
  if {[get_full_name $port] ni $grouped} {
    error "handoff timing: port [get_full_name $port] of $level is in no group"
  }
}
puts $report "end"
close $report
puts "handoff timing: $level setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps, in $report_file"
