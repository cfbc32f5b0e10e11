# Pin placement

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]

# List the bits of each port in ascending order.
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend found [list -1 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $port} {
        lappend found [list $index $name]
      }
    }
    if {![llength $found]} {
      error "pins: no port $port"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spread pins along the south or north edge, centered, on tracks of a vertical layer.
proc place_edge {pins edge layer pitch} {
  set width $::die_width
  set span [expr {([llength $pins] - 1) * $pitch}]
  set start [expr {0.012 + 0.048 * round(($width - $span) / 2.0 / 0.048)}]
  set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
  set x $start
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  puts "pins: [llength $pins] on the $edge edge from x = [format %.3f $start] um"
}

# Place pins on the west edge from a given height, on tracks of a horizontal layer.
proc place_west {pins layer y pitch} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list 0.0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  puts "pins: [llength $pins] on the west edge on $layer"
}

switch $level {
  ec_lane {
    place_edge [port_bits $south_pins] south $pin_layer_vertical $pin_pitch_south
    place_edge [port_bits $north_pins] north $pin_layer_vertical $pin_pitch_north
  }
  ec_estimator {
    place_edge [port_bits $north_pins] north $pin_layer_vertical $pin_pitch_north
  }
  griffin_ec {
    # Front-end pins stand on fixed M7 tracks, every sixth track from each group's first one.
    set revision [expr {[info exists ::env(PIN_REVISION)] && $::env(PIN_REVISION) ne "" ? $::env(PIN_REVISION) : "base"}]
    set groups [expr {$revision eq "eco" ? $frontend_groups_eco : $frontend_groups}]
    foreach {group track} $groups {
      switch $group {
        clk_core {
          set pins {clk_core}
        }
        fe_res {
          set data [port_bits fe_res_data]
          if {$revision eq "eco"} {
            set ordered {}
            foreach chain $eco_residual_chain_order {
              lappend ordered {*}[lrange $data [expr {32 * $chain}] [expr {32 * $chain + 31}]]
            }
            set data $ordered
          }
          set pins [concat $data fe_res_valid]
        }
        default {
          set pins [port_bits [list ${group}_data ${group}_valid]]
        }
      }
      foreach pin $pins {
        set x [expr {$frontend_track_offset + $frontend_track_pitch * $track}]
        place_pin -pin_name $pin -layer $frontend_pin_layer -location [list $x 0.0] -force_to_die_boundary
        incr track $frontend_pin_step
      }
      puts "pins: $group ([llength $pins]) placed up to track [expr {$track - $frontend_pin_step}] ($revision)"
    }
    place_west [port_bits $west_config_pins] $west_config_layer $west_config_y $west_pin_pitch
    place_west [port_bits $west_scan_pins] $west_scan_layer $west_scan_y $west_pin_pitch
  }
}

# Every port must have a pin by now.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    puts "pins: [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports have no pin"
}
write_db $::env(STAGE_OUTPUT)
