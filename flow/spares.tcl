# Spare cells

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# place roughly, so that banks can follow the registers
global_placement -skip_io -density $place_density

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

# collect the registers
set registers {}
set dense_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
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
set core [$block getCoreArea]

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

# Build each bank in one row at its point, its inputs tied low and its flop clocked as its nearest ungated register.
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

  # snap the row to the grid, within the core
  set width 0
  foreach {kind master_name} $bank_cells {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set row_y [expr {$row_origin_y + round(double($y - $row_origin_y) / $row_height) * $row_height}]
  set row_y [expr {max([$core yMin], min($row_y, [$core yMax] - $row_height))}]
  set orient [row_orient $row_y]
  set cell_x [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set cell_x [expr {max([$core xMin], min($cell_x, [$core xMax] - $width))}]

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set data [odb::dbNet_create $block ${prefix}_d]
  foreach {kind master_name} $bank_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [$master getWidth]}]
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
