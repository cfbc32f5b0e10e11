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

# build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Hang each SRAM on the flop leaf net whose driver stands nearest, so that it shares the flops' insertion delay.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves $leaf [[$iterm getInst] getLocation]
      }
    }
  }
}
dict for {name net} $sram_clocks {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best $net
  set best_distance 1e12
  dict for {leaf location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
}

# buffer clock nets that the SRAMs lengthened
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair and legalize
repair_timing -setup -hold
detailed_placement
check_placement -verbose

# report
report_clock_skew > $reports/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)
