# Floorplan

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]

# size the die and the rows
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Find macros by their master, in name order, so that the script never depends on instance paths.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_height {master} {
  expr {[[[ord::get_db] findMaster $master] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_width {master} {
  expr {[[[ord::get_db] findMaster $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Stack a column of macros from the core's south edge to its north edge with even gaps.
proc place_column {insts x orientation bottom top} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [macro_height [[$inst getMaster] getName]]}]
  }
  # Keep macro origins on the M4 track pitch, so that their pins sit on tracks.
  set pitch 0.048
  set y [expr {ceil($bottom / $pitch - 1e-6) * $pitch}]
  set gap 0.0
  if {[llength $insts] > 1} {
    set gap [expr {floor(($top - $y - $total) / ([llength $insts] - 1) / $pitch + 1e-6) * $pitch}]
  }
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + [macro_height [[$inst getMaster] getName]] + $gap}]
  }
}

# place the macros
switch $level {
  ec_lane {
    # Received, residual and correlation buffers stand on the west side, mirrored so that their pins face the logic.
    set west {}
    foreach master $west_macros {
      lappend west {*}[instances_of $master]
    }
    place_column $west $core_margin MY $core_margin $core_ury
    set history [instances_of $east_macro]
    set east_x [expr {$core_urx - [macro_width $east_macro]}]
    place_column $history $east_x R0 $core_margin $core_ury
  }
  ec_estimator {
    place_column [instances_of $gram_macro] $core_margin MY $core_margin $core_ury
    set support [instances_of $support_macro]
    set logic_west [expr {$core_margin + [macro_width $gram_macro] + $macro_halo}]
    set support_x [expr {floor(($logic_west + $core_urx) / 2.0 / 0.054) * 0.054}]
    set support_height [macro_height $support_macro]
    set south_y [expr {ceil($core_margin / 0.048 - 1e-6) * 0.048}]
    place_macro -macro_name [[lindex $support 0] getName] -location [list $support_x $south_y] -orientation R0 -exact
    set north_y [expr {floor(($core_ury - $support_height) / 0.048) * 0.048}]
    place_macro -macro_name [[lindex $support 1] getName] -location [list $support_x $north_y] -orientation R0 -exact
  }
  griffin_ec {
    # Two snapshot macros stack in the outer column and one stands beside them, all with pins facing east.
    set snapshot [instances_of $snapshot_macro]
    set height [macro_height $snapshot_macro]
    place_macro -macro_name [[lindex $snapshot 0] getName] -location [list [lindex $snapshot_columns_x 0] $snapshot_y] -orientation MY -exact
    set upper_y [expr {$snapshot_y + $height + 2 * $macro_halo}]
    place_macro -macro_name [[lindex $snapshot 1] getName] -location [list [lindex $snapshot_columns_x 0] $upper_y] -orientation MY -exact
    place_macro -macro_name [[lindex $snapshot 2] getName] -location [list [lindex $snapshot_columns_x 1] $snapshot_y] -orientation MY -exact

    # Lanes and estimator stand in one row, west to east: lane0, lane1, est, lane2, lane3.
    # Each origin is rounded up to 1.728 um, a common multiple of the site and the M1 to M7 pitches.
    set lanes [instances_of ec_lane]
    set row [list [lindex $lanes 0] [lindex $lanes 1] [lindex [instances_of ec_estimator] 0] [lindex $lanes 2] [lindex $lanes 3]]
    set x $partition_row_start_x
    foreach inst $row {
      place_macro -macro_name [$inst getName] -location [list $x $partition_row_y] -orientation R0 -exact
      set east [expr {$x + [macro_width [[$inst getMaster] getName]]}]
      set x [expr {ceil(($east + $partition_channel) / 1.728 - 1e-6) * 1.728}]
    }
    if {$east + $partition_channel > $die_width + 1e-6} {
      error "floorplan: the partition row ends at $east um, too close to the die's east edge at $die_width um"
    }
  }
}

# fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# insert taps
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# report
report_design_area
write_db $::env(STAGE_OUTPUT)
