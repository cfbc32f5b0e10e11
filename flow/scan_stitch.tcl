# Scan stitching

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# place roughly, so that chains can follow the layout
global_placement -skip_io -density $place_density

# Follow a flop's clock back through clock gates and buffers to the port that drives it.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Give an output pin a net, so that the next flop of a chain can read it.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# group scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend by_clock $clock $inst
}
dict for {clock insts} $by_clock {
  puts "scan stitch: $clock clocks [llength $insts] scan flops"
  if {$clock ni [dict values $scan_chains]} {
    error "scan stitch: no chain is planned for clock $clock"
  }
}

# Order the flops in bands of 10 um from north to south, alternating direction in each band.
proc snake_order {insts} {
  set band_height [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(-$y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# stitch each clock's flops into its chains
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
dict for {clock insts} $by_clock {
  set indexes {}
  foreach {index chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend indexes $index
    }
  }
  set ordered [snake_order $insts]
  set count [llength $indexes]
  set total [llength $ordered]
  set part 0
  foreach index $indexes {
    set first [expr {($part * $total) / $count}]
    set last [expr {(($part + 1) * $total) / $count - 1}]
    set chain [lrange $ordered $first $last]

    # Feed the first flop from the scan input, and each other from the flop before it.
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $in_net
    }
    set source $in_net
    foreach inst $chain {
      [$inst findITerm SI] connect $source
      set source [output_net $inst QN]
    }

    # The RTL ties each scan output low, so the chain end replaces that tie.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $source
    } else {
      if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $out_net
    }
    puts $chain_file "$index $clock scan_in\[$index\] scan_out\[$index\] [lmap inst $chain {$inst getName}]"
    puts "scan stitch: chain $index on $clock has [llength $chain] flops"
    incr part
  }
}
close $chain_file

# Remove tie cells left without loads, but for the spares and the metal revision ties, which are held for metal changes.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}
write_db $::env(STAGE_OUTPUT)
