# Clock tree

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Take the SRAM clock pins off the clock net, because the builder would give them a tree of their own,
# clocked well before the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
  }
}

# Take the spare flops off the clock net too where the level asks for it, so that they take no part in the
# builder's clusters and leave the port registers' clocks as they were.
set spare_flops {}
if {[info exists spare_flops_on_leaves] && $spare_flops_on_leaves} {
  foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      set pin [$inst findITerm CLK]
      dict set spare_flops [$inst getName] [$pin getNet]
      $pin disconnect
    }
  }
}

# build the tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Collect the nets that a clock net reaches through the tree's buffers, never through a clock gate or an inverter,
# so that an SRAM keeps the clock that its wrapper gave it.
proc buffered_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Give each SRAM a leaf buffer of its own, a copy of the nearest leaf driver of its clock, fed from that driver's
# input. An SRAM clock pin loads as much as fifty flops, so hung on a leaf it would be clocked 200 ps late.
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set sram_clock_gate ICGx4_ASAP7_75t_R
set sram_gates {}
dict for {name net} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y

  # Drive a gated SRAM clock with a strong gate beside the pin, because the wrapper's gate is sized for a few flops.
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    if {![$gate swapMaster [$db findMaster $sram_clock_gate]]} {
      error "cts: [$gate getName] cannot take $sram_clock_gate"
    }
    if {[dict exists $sram_gates [$gate getName]]} {
      error "cts: [$gate getName] clocks both [dict get $sram_gates [$gate getName]] and $name"
    }
    dict set sram_gates [$gate getName] $name

    # Feed the gate from the input of its leaf buffer, so that the gate's delay takes the leaf's place and the
    # SRAM is clocked with the flops, not a gate delay after them.
    set gate_clock [$gate findITerm CLK]
    set leaf [$gate_clock getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf_driver [$iterm getInst]
      }
    }
    if {$leaf_driver eq ""} {
      error "cts: the clock of [$gate getName] on [$leaf getName] comes from no tree buffer"
    }
    set leaf_name [$leaf_driver getName]
    $gate_clock disconnect
    $gate_clock connect [[$leaf_driver findITerm A] getNet]

    # remove a leaf buffer left without loads
    if {[llength [$leaf getITerms]] == 1} {
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $leaf
    }

    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    lassign [$gate getLocation] gate_x gate_y
    $gate setLocation [expr {int($x + $side * 2 * $units)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    $pin connect $net
    puts [format "cts: %s on %s keeps its gate %s, now %s, moved %.1f um and fed ahead of %s" $name [$net getName] \
      [$gate getName] $sram_clock_gate [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($units)}] $leaf_name]
    continue
  }
  set best ""
  set best_distance 1e12
  foreach leaf [buffered_nets $net] {
    set driver ""
    set flops 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || !$flops || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    [$inst findITerm clk] connect $net
    puts "cts: $name stays on [$net getName], which has no tree"
    continue
  }

  # Place the copy beside the pin, on the logic side; legalization moves it to a free site.
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "${name}_clock_buffer"]
  set leaf [odb::dbNet_create $block "${name}_clock"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {int($x + $side * 2 * $units)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  global_connect
  puts "cts: $name on [$net getName] gets [$buffer getName] fed like [$best getName], [expr {$best_distance / double($units)}] um away"
}
puts "cts: [dict size $sram_gates] of [dict size $sram_clocks] SRAMs on gated clocks"

# Hang each spare flop on the leaf of the flop nearest to it, so that its clock wire is a short branch beside a
# sink of the tree. A leaf chosen by its driver's place can lie far from every sink and slow the edge.
dict for {name net} $spare_flops {
  set inst [$block findInst $name]
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf [buffered_nets $net] {
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] || [string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$net getName] clocks flops for $name"
  }
  # Give a spare flop far from every sink a buffer of its own beside it, so that the long branch ends on the
  # buffer's input and the flop's clock pin keeps a sharp edge.
  if {$best_distance > $spare_clock_reach * $units} {
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] "leaf_buffer_${name}"]
    set branch [odb::dbNet_create $block "leaf_clock_${name}"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    lassign [$inst getLocation] flop_x flop_y
    $buffer setLocation $flop_x [expr {$flop_y + [[$inst getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  } else {
    $pin connect $best
  }
  puts [format "cts: %s on %s, %.1f um from its nearest flop" $name [$best getName] [expr {$best_distance / double($units)}]]
}
global_connect
puts "cts: [dict size $spare_flops] spare flops hung on the leaves of their nearest flops"
detailed_placement

# buffer clock nets that the SRAMs lengthened
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both. The margin covers flat timing, which reads hold inside a
# partition a few ps worse than the partition alone.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt
record_stage cts - -
write_db $::env(STAGE_OUTPUT)
