# Spare cells

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Place roughly, so that banks can follow the registers. Where the level asks for it, place as the placement stage
# does, timing-driven, so that registers that timing pulls across the die stand where they will end.
if {[info exists spare_placement_timing_driven] && $spare_placement_timing_driven} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_placement -skip_io -timing_driven -density $place_density
} else {
  global_placement -skip_io -density $place_density
}

# bank contents, in the order they stand in the row
set bank_cells {
  tielo   TIELOx1_ASAP7_75t_R
  inv     INVx2_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  mux2    AO22x1_ASAP7_75t_R
  and2    AND2x2_ASAP7_75t_R
  flop    SDFHx1_ASAP7_75t_R
  tiehi   TIEHIx1_ASAP7_75t_R
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {x y points} {
  set best -1
  set best_distance 0
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Collect the macros and partitions, widened by their halo, which no bank may overlap.
set halo [expr {round($macro_halo * $units)}]
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set core [$block getCoreArea]

# The rough placement can leave a register over a macro or a partition, where legalization will not keep it. Take
# such a register at the nearest point just outside the box that holds it, and clear of every other box, as the
# legalizer will move it, so that no bank starts inside a partition, away from the registers it is meant for.
proc point_clear {x y} {
  if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
    return 0
  }
  foreach box $::block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

proc clear_point {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set inside {}
    foreach box $::block_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set inside $box
        break
      }
    }
    if {$inside eq {}} {
      break
    }
    lassign $inside bx0 by0 bx1 by1
    set options [lsort -integer -index 2 [list \
      [list [expr {$bx0 - 1}] $y [expr {$x - $bx0}]] [list [expr {$bx1 + 1}] $y [expr {$bx1 - $x}]] \
      [list $x [expr {$by0 - 1}] [expr {$y - $by0}]] [list $x [expr {$by1 + 1}] [expr {$by1 - $y}]]]]
    set best [lindex $options 0]
    foreach option $options {
      if {[point_clear [lindex $option 0] [lindex $option 1]]} {
        set best $option
        break
      }
    }
    lassign $best x y
  }
  list $x $y
}

# collect the registers
set registers {}
set dense_registers {}
set moved_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clear_point {*}[center $inst]] x y
  if {[lindex [center $inst] 0] != $x || [lindex [center $inst] 1] != $y} {
    incr moved_registers
  }
  set entry [list $y $x $inst]
  lappend registers $entry
  if {[matches_any [$inst getName] $spare_dense_patterns]} {
    lappend dense_registers $entry
  }
}
if {![llength $registers]} {
  error "spares: no registers found"
}

# Start a bank at each register, taken in order of y and x, that has no bank within the radius.
proc cover {entries radius banks} {
  set limit [expr {$radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] {
    lassign $entry y x
    lassign [nearest $x $y $banks] index distance
    if {$index < 0 || $distance > $limit} {
      lappend banks [list $x $y]
    }
  }
  return $banks
}
set banks [cover $registers $spare_radius {}]
set general_banks [llength $banks]
set banks [cover $dense_registers $spare_dense_radius $banks]
puts "spares: $moved_registers registers over a macro or partition taken at the nearest clear point"
puts "spares: [llength $registers] registers, $general_banks banks within $spare_radius um,\
  [expr {[llength $banks] - $general_banks}] more for [llength $dense_registers] registers within $spare_dense_radius um"

# Find the scan enable net and the row grid.
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "spares: scan_en has no net"
}
set rows [$block getRows]
set first_row [lindex $rows 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin_y [lindex [$first_row getOrigin] 1]

proc row_orient {y} {
  foreach row $::rows {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Clock spare flops only from registers that no clock gate drives, so that a spare never inherits a gate's enable.
proc gated {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set clocked_registers {}
foreach entry $registers {
  if {![gated [[[lindex $entry 2] findITerm CLK] getNet]]} {
    lappend clocked_registers $entry
  }
}
if {![llength $clocked_registers]} {
  error "spares: every register is behind a clock gate"
}

proc box_clear {x0 y0 x1 y1} {
  foreach box $::block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

proc snap_x {x} {
  expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site_width) * $::site_width}
}

proc snap_row {y} {
  set row_y [expr {$::row_origin_y + round(double($y - $::row_origin_y) / $::row_height) * $::row_height}]
  expr {max([$::core yMin], min($row_y, [$::core yMax] - $::row_height))}
}

# Return the cell positions of a bank at a point: one row where it fits, else one column of cells, as in a channel
# between macros, else one row at the nearest clear place, above or below and then anywhere in the core, where the
# point lies inside a macro. A bank that the legalizer had to split across a macro would leave
# its tie cells driving long nets.
proc bank_places {x y widths} {
  set width [tcl::mathop::+ {*}$widths]
  set column_width [tcl::mathfunc::max {*}$widths]
  set count [llength $widths]
  set search [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

  set row_y [snap_row $y]
  set cell_x [snap_x [expr {$x - $width / 2}]]
  set cell_x [expr {max([$::core xMin], min($cell_x, [$::core xMax] - $width))}]
  if {[box_clear $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $::row_height}]]} {
    return [lmap cell_width $widths {set place [list $cell_x $row_y]; incr cell_x $cell_width; set place}]
  }

  set column_y [snap_row [expr {$y - $count * $::row_height / 2}]]
  set column_y [expr {min($column_y, [$::core yMax] - $count * $::row_height)}]
  for {set step 0} {$step <= $search} {incr step $::site_width} {
    foreach column_x [list [snap_x [expr {$x - $step}]] [snap_x [expr {$x + $step}]]] {
      if {[box_clear $column_x $column_y [expr {$column_x + $column_width}] [expr {$column_y + $count * $::row_height}]]} {
        set places {}
        for {set cell 0} {$cell < $count} {incr cell} {
          lappend places [list $column_x [expr {$column_y + $cell * $::row_height}]]
        }
        return $places
      }
    }
  }

  for {set step $::row_height} {$step <= 5 * $search} {incr step $::row_height} {
    foreach row_y [list [snap_row [expr {$y - $step}]] [snap_row [expr {$y + $step}]]] {
      if {[box_clear $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $::row_height}]]} {
        return [lmap cell_width $widths {set place [list $cell_x $row_y]; incr cell_x $cell_width; set place}]
      }
    }
  }
  # The point lies inside a macro or a partition, as the mean of registers on both sides of one can: take the
  # clear row place nearest to it, over the whole core, in steps of about a micron along the row.
  set shift_step [expr {max($::site_width, round(double($search) / 20 / $::site_width) * $::site_width)}]
  set best {}
  set best_distance {}
  for {set row_y [snap_row [$::core yMin]]} {$row_y + $::row_height <= [$::core yMax]} {incr row_y $::row_height} {
    set row_distance [expr {abs($row_y - $y)}]
    if {$best_distance ne {} && $row_distance >= $best_distance} {
      continue
    }
    for {set side_x [$::core xMin]} {$side_x + $width <= [$::core xMax]} {incr side_x $shift_step} {
      set distance [expr {$row_distance + abs($side_x + $width / 2 - $x)}]
      if {($best_distance eq {} || $distance < $best_distance) \
          && [box_clear $side_x $row_y [expr {$side_x + $width}] [expr {$row_y + $::row_height}]]} {
        set best [list $side_x $row_y]
        set best_distance $distance
      }
    }
  }
  if {$best ne {}} {
    lassign $best side_x row_y
    puts "spares: bank for the point at [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}],\
      [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um placed\
      [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] um away, clear of the macros"
    return [lmap cell_width $widths {set place [list $side_x $row_y]; incr side_x $cell_width; set place}]
  }
  error "spares: no place clear of the macros for a bank at [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}],\
    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
}

# Build each bank at its point, its inputs tied low and its flop clocked as its nearest ungated register.
set register_points [lmap entry $clocked_registers {list [lindex $entry 1] [lindex $entry 0]}]
set spare_insts {}
set index 0
foreach bank $banks {
  lassign $bank x y
  set prefix [format "spare_%03d" $index]

  # the flop takes the clock of the nearest register that no gate drives
  lassign [nearest $x $y $register_points] nearest_index
  set nearest_register [lindex [lindex $clocked_registers $nearest_index] 2]
  set clock_net [[$nearest_register findITerm CLK] getNet]

  # place the bank's cells on the grid, clear of the macros
  set widths {}
  foreach {kind master_name} $bank_cells {
    lappend widths [[$db findMaster $master_name] getWidth]
  }
  set places [bank_places $x $y $widths]

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set data [odb::dbNet_create $block ${prefix}_d]
  foreach {kind master_name} $bank_cells place $places {
    lassign $place cell_x cell_y
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [row_orient $cell_y]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    lappend spare_insts $inst
    switch $kind {
      tielo { [$inst findITerm L] connect $low }
      tiehi { [$inst findITerm H] connect $high }
      and2 {
        [$inst findITerm A] connect $low
        [$inst findITerm B] connect $low
        [$inst findITerm Y] connect $data
      }
      flop {
        [$inst findITerm D] connect $data
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
  }
  foreach net [list $low $high $data] {
    $net setDoNotTouch 1
  }
  incr index
}

# Set each metal revision bit's unused tie beside the one that is read.
set revision_pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $metal_revision_pattern $name] || ![string match *.u_low $name]} {
    continue
  }
  set partner [$block findInst [string range $name 0 end-6].u_high]
  if {$partner eq "NULL"} {
    error "spares: $name has no partner tie"
  }
  set used $inst
  set unused $partner
  if {[llength [[[$inst findITerm L] getNet] getITerms]] <= 1} {
    set used $partner
    set unused $inst
  }
  lassign [$used getLocation] x y
  $unused setOrient [$used getOrient]
  $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  lappend spare_insts $used $unused
  incr revision_pairs
}
if {$metal_revision_pattern ne "" && $revision_pairs != 8} {
  error "spares: found $revision_pairs metal revision bits, not 8"
}

# Tie the new cells to the supplies, then legalize and hold the banks where they are.
global_connect
detailed_placement
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
check_placement -verbose

# report
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
}
puts [format "spares: %d banks of %d cells, %.1f um2 with %d metal revision pairs" [llength $banks] \
  [expr {[llength $bank_cells] / 2}] $area $revision_pairs]
write_db $::env(STAGE_OUTPUT)
