# Top ECO revision

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/settings/griffin_ec_eco.tcl
set block [ord::get_db_block]
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# time the base revision on its own extracted parasitics
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $::env(BASE_SPEF)
}
read_constraints
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_revision_setup_before.rpt

# note every instance with its master and place
proc snapshot {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $found
}

set before [snapshot]

# At most a share of the base revision's standard cells (taps, fill and blocks left out) may be added or moved.
set base_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr base_cells
  }
}
set eco_cell_limit [expr {int(floor($eco_cell_share * $base_cells))}]
puts "eco: the base revision has $base_cells standard cells, so at most $eco_cell_limit may be added or moved"

# Step down the hold buffers on the path through each port that misses setup at the new budget. The base revision's
# hold repair left 75 ps or more of hold slack on the front-end ports, so one or two steps close setup without a new
# hold miss.
proc path_slack {side port kind} {
  set paths [find_timing_paths -$side $port -path_delay $kind]
  if {![llength $paths]} {
    error "eco: no $kind path $side [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc step_down_hold_buffers {ports side} {
  set resized {}
  foreach port $ports {
    set name [get_full_name $port]
    set setup [path_slack $side $port max]
    while {$setup < $::eco_setup_margin} {
      set path [lindex [find_timing_paths -$side $port -path_delay max] 0]
      set largest ""
      set largest_size 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set size [lsearch -exact $::hold_buffer_sizes [get_property $cell ref_name]]
        if {$size > $largest_size} {
          set largest $cell
          set largest_size $size
        }
      }
      if {$largest eq ""} {
        puts "eco: $name has no hold buffer left to step down at setup slack [format %.1f $setup] ps"
        break
      }
      set master [get_property $largest ref_name]
      replace_cell $largest [lindex [get_lib_cells */[lindex $::hold_buffer_sizes [expr {$largest_size - 1}]]] 0]
      set hold [path_slack $side $port min]
      if {$hold < $::eco_hold_margin} {
        replace_cell $largest [lindex [get_lib_cells */$master] 0]
        puts "eco: $name keeps [get_full_name $largest] as $master, hold slack would be [format %.1f $hold] ps"
        break
      }
      lappend resized [get_full_name $largest]
      set setup [path_slack $side $port max]
    }
  }
  return $resized
}

set resized [step_down_hold_buffers [get_ports {fe_ref_data* fe_ref_valid fe_rx_data* fe_rx_valid}] from]
puts "eco: [llength $resized] hold buffers stepped down on input paths"

# Move the residual pins to their ECO tracks, chain 3 westmost and each chain's bits in ascending order.
proc port_bits {port} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $port} {
      lappend found [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set data [port_bits fe_res_data]
set moved_pins {}
foreach chain $eco_residual_chain_order {
  lappend moved_pins {*}[lrange $data [expr {32 * $chain}] [expr {32 * $chain + 31}]]
}
lappend moved_pins fe_res_valid
set track [dict get $frontend_groups_eco fe_res]
set pin_nets {}
foreach pin $moved_pins {
  set x [expr {$frontend_track_offset + $frontend_track_pitch * $track}]
  place_pin -pin_name $pin -layer $frontend_pin_layer -location [list $x 0.0] -force_to_die_boundary
  lappend pin_nets [[$block findBTerm $pin] getNet]
  incr track $frontend_pin_step
}
puts "eco: [llength $moved_pins] residual pins moved, the last to track [expr {$track - $frontend_pin_step}]"

# List the signal nets on instances that are new or have another master.
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Legalize new cells alone: every cell of the base revision is locked in its place while the placer runs.
proc place_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the nets that changed since a snapshot, then fill the rows and route in detail.
proc route_changes {nets reports name} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set fillers {}
  foreach flavor {R L SL} {
    lappend fillers DECAPx10_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/$name.rpt -droute_end_iter 64
  puts "eco: [llength $nets] nets routed again"
}

# Extract the routed layout and read its parasitics at each corner.
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# route the moved pins and the stepped-down buffers
remove_fillers
route_changes [concat $pin_nets [changed_nets $before]] $reports eco_revision_drc
extract_and_time $build/eco_revision_first.spef

# Step down hold buffers on the residual outputs too, which now drive the longer wires.
set repaired [snapshot]
set stepped [step_down_hold_buffers [get_ports {fe_res_data* fe_res_valid}] to]
puts "eco: [llength $stepped] hold buffers stepped down on residual paths"
lappend resized {*}$stepped

# Repair where the longer wires still break a limit or come within the margin of a budget, and route what changed.
# A round's new nets carry no extracted wire until they are routed, so the repair can fall short, and up to three
# rounds are run. Flat timing reads the residual outputs about 15 ps worse than this session, because the mean clock
# arrival then counts the partitions' registers too, so the margin is kept here.
for {set round 1} {$round <= 3} {incr round} {
  set electrical [string trim [report_check_types -max_slew -max_capacitance -max_fanout -violators]]
  set worst [worst_slack -max]
  puts "eco: round $round starts at worst setup slack [format %.1f $worst] ps"
  set nets [changed_nets $repaired]
  set short [expr {$electrical ne "" || $worst < $eco_setup_margin}]
  if {!$short && ![llength $nets]} {
    break
  }
  remove_fillers
  # Keep the registers out of the repair, which would legalize a larger flop away from its place.
  set_dont_touch [all_registers]
  if {$short} {
    puts "eco: repairing\n$electrical"
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
    place_new_cells $before
  }
  route_changes [changed_nets $repaired] $reports eco_revision_repair${round}_drc
  extract_and_time $build/eco_revision_round${round}.spef
  set repaired [snapshot]
}

# Count the cells that the ECO added or moved against its allowance.
set added 0
set moved 0
set removed 0
set moved_names {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    lappend moved_names $name
  }
}
dict for {name entry} $before {
  if {![regexp {^(FILLER|DECAP)} [lindex $entry 0]] && ![dict exists $present $name]} {
    incr removed
  }
}
set changes [open $reports/eco_revision_changes.txt w]
puts $changes "added $added"
puts $changes "moved $moved"
puts $changes "removed $removed"
puts $changes "resized [llength $resized]"
puts $changes "pins [llength $moved_pins]"
puts $changes "moved cells: $moved_names"
close $changes
puts "eco: $added cells added, $moved moved, $removed removed, [llength $resized] resized, allowance $eco_cell_limit"

# count the router's markers
set violations 0
foreach name {eco_revision_drc eco_revision_repair1_drc eco_revision_repair2_drc eco_revision_repair3_drc} {
  if {[file exists $reports/$name.rpt]} {
    set file [open $reports/$name.rpt]
    set text [read $file]
    close $file
    set found [regexp -all -line {^\s*violation type} $text]
    if {!$found && [string trim $text] ne ""} {
      error "eco: $reports/$name.rpt has text but no violation this stage can count"
    }
    incr violations $found
  }
}
check_antennas -report_file $reports/eco_revision_antenna.rpt

# save and time the ECO revision
write_db $::env(STAGE_OUTPUT)
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
extract_and_time $build/final.spef
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/eco_revision_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_revision_hold.rpt
report_checks -path_delay max -to [get_ports {fe_res_data* fe_res_valid}] -group_path_count 5 -fields {cap slew} -digits 1 \
  > $reports/eco_revision_residual.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_revision_electrical.rpt
record_stage eco_revision 0 $violations

if {$violations} {
  error "eco: the router left $violations violations"
}
if {$added + $moved > $eco_cell_limit || $removed} {
  error "eco: $added cells added and $moved moved (allowance $eco_cell_limit), $removed removed"
}
