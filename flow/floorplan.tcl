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

# Stack macros in a column from a start height, upward or downward, two halos apart.
# Keep macro origins on the M4 track pitch, so that their pins sit on tracks.
proc stack_column {insts x orientation start direction} {
  set pitch 0.048
  set gap [expr {2 * $::macro_halo}]
  set y $start
  foreach inst $insts {
    set height [macro_height [[$inst getMaster] getName]]
    if {$direction eq "down"} {
      set y [expr {$y - $height}]
    }
    set snapped [expr {$direction eq "down" ? floor($y / $pitch + 1e-6) * $pitch : ceil($y / $pitch - 1e-6) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $snapped] -orientation $orientation -exact
    set y [expr {$direction eq "down" ? $snapped - $gap : $snapped + $height + $gap}]
  }
}

# place the macros
switch $level {
  ec_lane {
    # The broadcast and the live stream arrive at the south edge, so both columns stand on the core's south edge
    # and the north of the lane is left to the link and register logic.
    # Received, residual and correlation buffers stand on the west side, mirrored so that their pins face the logic.
    set west {}
    foreach master $west_macros {
      lappend west {*}[instances_of $master]
    }
    stack_column $west $core_margin MY $core_margin up
    set east_x [expr {$core_urx - [macro_width $east_macro]}]
    stack_column [instances_of $east_macro] $east_x R0 $core_margin up
  }
  ec_estimator {
    # Every estimator pin is on its north edge, so the Gram column hangs from the north edge with the two
    # support lists below it, all mirrored so that their pins face the logic.
    set column [concat [instances_of $gram_macro] [instances_of $support_macro]]
    stack_column $column $core_margin MY $core_ury down
  }
  griffin_ec {
    # Two snapshot macros stack in the outer column and one stands beside them, all with pins facing east.
    set snapshot [instances_of $snapshot_macro]
    stack_column [lrange $snapshot 0 1] [lindex $snapshot_columns_x 0] MY $snapshot_y up
    stack_column [lrange $snapshot 2 2] [lindex $snapshot_columns_x 1] MY $snapshot_y up

    # The origins come from the outline, on multiples of 1.728 um, a common multiple of the site and the M1 to M7 pitches.
    set lanes [instances_of ec_lane]
    set row [list [lindex $lanes 0] [lindex $lanes 1] [lindex [instances_of ec_estimator] 0] [lindex $lanes 2] [lindex $lanes 3]]
    foreach inst $row x $partition_row_x {
      place_macro -macro_name [$inst getName] -location [list $x $partition_row_y] -orientation R0 -exact
      set east [expr {$x + [macro_width [[$inst getMaster] getName]]}]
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
