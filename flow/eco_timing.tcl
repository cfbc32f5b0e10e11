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

set block [ord::get_db_block]
set fillers {}
foreach flavor {R L SL} {
  lappend fillers DECAPx10_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Extract the routed layout again and time it on the new parasitics.
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# The clock pins of the registers behind the front-end inputs and ahead of its outputs, found as the project's clock
# check finds them
proc port_register_clock_pins {} {
  set inputs [get_ports -quiet {fe_ref_data* fe_ref_valid fe_rx_data* fe_rx_valid}]
  set outputs [get_ports -quiet {fe_res_data* fe_res_valid}]
  set ends {}
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                        -unique_paths_to_endpoint] {
      lappend ends [get_property $path_end endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8 \
                        -unique_paths_to_endpoint] {
      lappend ends [get_property $path_end startpoint]
    }
  }
  set pins [dict create]
  foreach end $ends {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $candidate is_register_clock]} {
        dict set pins [get_full_name $candidate] 1
      }
    }
  }
  return [dict keys $pins]
}

# Group the port registers' late slow-corner clock arrivals by the tree buffer that drives their clock pins.
proc port_register_leaves {pins} {
  set leaves [dict create]
  foreach name $pins {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: port register clock pin $name is not in the layout"
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {$driver eq ""} {
      error "eco: the clock of port register $name has no driver"
    }
    dict lappend leaves $driver [get_property [get_pins $name] arrival_max_rise]
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The project's clock check holds the port registers within 30 ps of their mean clock arrival. The tree builder
# balances them on placement's wire estimate, which on release 1.4's top read them 20 ps apart where the extracted
# layout read them 67 ps apart, because the branch into the west of the strip is a buffer level deeper than the one
# into its middle. While the port registers lie more than port_register_distance from their mean, each round takes
# the latest port register as the mark, gives every tree buffer whose port registers begin more than twice that
# distance before the mark as many buffers at its input as bring their mean nearest to that distance before the
# mark, at least one, routes the new nets and extracts again. The first round counts port_register_buffer_delay a
# buffer, and later rounds the delay that the last round's buffers gave. Only delay is added. A round that finds
# nothing to delay, or the last round, ends the balance with a note in the report; the clock check judges the
# result.
if {[info exists port_register_distance]} {
  set balance_report [open $reports/port_balance.rpt w]
  set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set buffer_delay $port_register_buffer_delay
  set pins [port_register_clock_pins]
  if {![llength $pins]} {
    error "eco: no port registers found for the clock balance"
  }
  set added {}
  for {set round 1} {1} {incr round} {
    set leaves [port_register_leaves $pins]
    set arrivals [concat {*}[dict values $leaves]]
    set mark [tcl::mathfunc::max {*}$arrivals]
    set first [tcl::mathfunc::min {*}$arrivals]
    set average [mean $arrivals]
    set line [format "round %d: %d port registers on %d tree buffers at %.1f to %.1f ps, mean %.1f ps, largest distance %.1f ps" \
      $round [llength $arrivals] [dict size $leaves] $first $mark $average \
      [expr {max($mark - $average, $average - $first)}]]
    puts "eco: clock balance $line"
    puts $balance_report $line

    # the gain of last round's buffers
    if {$round > 1} {
      set gains {}
      dict for {driver count} $inserted {
        lappend gains [expr {([mean [dict get $leaves $driver]] - [dict get $before_means $driver]) / $count}]
      }
      set buffer_delay [mean $gains]
      set line [format "round %d: one buffer added %.1f ps on average" $round $buffer_delay]
      puts "eco: clock balance $line"
      puts $balance_report $line
      if {$buffer_delay <= 1.0} {
        error "eco: the clock balance buffers add no delay"
      }
    }
    set distance [expr {max($mark - $average, $average - $first)}]
    if {$distance <= $port_register_distance} {
      break
    }
    if {$round > $port_register_rounds} {
      set line [format "the port registers still lie up to %.1f ps from their mean after %d rounds" $distance \
        $port_register_rounds]
      puts "eco: clock balance $line"
      puts $balance_report $line
      break
    }
    set early [expr {$mark - 2 * $port_register_distance}]
    set selected [dict filter $leaves script {driver values} {expr {[tcl::mathfunc::min {*}$values] < $early}}]
    if {![dict size $selected]} {
      set line [format "no tree buffer's port registers begin more than %.1f ps before the latest" \
        [expr {2 * $port_register_distance}]]
      puts "eco: clock balance $line"
      puts $balance_report $line
      break
    }

    # buffers ahead of each early tree buffer
    remove_fillers
    global_route -start_incremental
    set inserted [dict create]
    set before_means [dict create]
    set touched {}
    dict for {driver values} $selected {
      set count [expr {max(1, int(round(($mark - $port_register_distance - [mean $values]) / $buffer_delay)))}]
      set inst [$block findInst $driver]
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        error "eco: $driver, which clocks port registers, is no tree buffer"
      }
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name "port_balance_${round}_${index}_${driver}"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        set feed [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend touched $feed $net
        lappend added $name
      }
      dict set inserted $driver $count
      dict set before_means $driver [mean $values]
      set line [format "round %d: %s, %d port registers at %.1f ps mean, gets %d buffers" $round $driver [llength $values] \
        [mean $values] $count]
      puts "eco: clock balance $line"
      puts $balance_report $line
    }
    global_connect
    detailed_placement
    foreach net [lsort -unique $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/port_balance_drc.rpt -droute_end_iter 64
    extract_and_read $build/port_balance.spef
  }
  puts $balance_report "[llength $added] buffers added"
  close $balance_report
}

# note every instance and its master, to find what the repair adds or resizes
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
