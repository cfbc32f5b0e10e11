# Metal-only ECO
#
# ECO_PATCH names the pin moves, one a line: INSTANCE PIN NET, in the database's own names (brackets escaped as in
# the DEF). The pin leaves its net and joins NET. NET "-" leaves the pin open, and a fourth word "new" creates NET,
# which must not exist yet (a spare's output). Text after "#" is a comment. Power, ground and clock nets are refused.

source [file join [file dirname [info script]] open.tcl]
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
set block [ord::get_db_block]
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
foreach name {metal_eco_drc metal_eco_drc_again metal_eco_check} {
  file delete $reports/$name.rpt
}

# read the pin moves
proc read_patch {path} {
  set moves {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    regsub {#.*} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    if {[llength $words] < 3 || [llength $words] > 4 || ([llength $words] == 4 && [lindex $words 3] ne "new")} {
      error "eco: $path line $number: expected INSTANCE PIN NET \[new\], read '[string trim $line]'"
    }
    lappend moves [list {*}[lrange $words 0 2] [expr {[lindex $words 3] eq "new"}] $number]
  }
  close $file
  if {![llength $moves]} {
    error "eco: $path holds no pin move"
  }
  return $moves
}

proc refuse_net {net where} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco: $where: [$net getName] is a [$net getSigType] net"
  }
}

# Note the wire and via shapes of every net, by layer, to prove afterwards which nets and layers changed.
proc via_layers {via} {
  return [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}

proc wire_prints {{nets ""}} {
  if {$nets eq ""} {
    set nets [[ord::get_db_block] getNets]
  }
  set prints [dict create]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net $nets {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWireShapeItr_begin $iterator $wire
      while {[odb::dbWireShapeItr_next $iterator $shape]} {
        set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
          }
          foreach layer [via_layers $via] {
            lappend shapes [list $layer [$via getName] {*}$box]
          }
        } else {
          lappend shapes [list [[odb::dbShape_getTechLayer $shape] getName] wire {*}$box]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach layer [via_layers $via] {
            lappend shapes [list $layer special_[$via getName] {*}$box]
          }
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] special {*}$box]
        }
      }
    }
    dict set prints [$net getName] [lsort $shapes]
  }
  return $prints
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}

# Decode a wire into its paths, each {layer type rule items}, and encode such paths again. The router writes
# every segment, via and patch as a path of its own, so a wire with junctions or virtual wires is refused.
proc decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {$path ne ""} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] [$decoder getRule] {}]
      continue
    }
    if {$op == $::odb::dbWireDecoder_POINT} {
      set item [list POINT {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      set item [list POINT_EXT {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set item [list TECH_VIA [$decoder getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set item [list VIA [$decoder getVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set item [list RECT {*}[$decoder getRect]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      set item [list ITERM [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      set item [list BTERM [$decoder getBTerm]]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      lset path 2 [$decoder getRule]
      continue
    } else {
      error "eco: [[$wire getNet] getName] has a wire element ($op) that this stage does not copy"
    }
    lset path 3 [concat [lindex $path 3] [list $item]]
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

proc encode_wire {net paths} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $paths]} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule ne "NULL"} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    foreach item $items {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        POINT -
        POINT_EXT {
          $encoder addPoint {*}$values
        }
        TECH_VIA {
          $encoder addTechVia {*}$values
        }
        VIA {
          $encoder addVia {*}$values
        }
        RECT {
          $encoder addRect {*}$values
        }
        ITERM {
          $encoder addITerm {*}$values
        }
        BTERM {
          $encoder addBTerm {*}$values
        }
      }
    }
  }
  $encoder end
}

proc path_layers {path} {
  set layers [list [[lindex $path 0] getName]]
  foreach item [lindex $path 3] {
    if {[lindex $item 0] in {TECH_VIA VIA}} {
      lappend layers {*}[via_layers [lindex $item 1]]
    }
  }
  return [lsort -unique $layers]
}

proc path_points {path} {
  set points {}
  foreach item [lindex $path 3] {
    if {[lindex $item 0] in {POINT POINT_EXT}} {
      lappend points [lrange $item 1 2]
    }
  }
  return $points
}

proc on_segment {point segment} {
  lassign $point x y
  set xs [lmap corner $segment {lindex $corner 0}]
  set ys [lmap corner $segment {lindex $corner 1}]
  return [expr {$x >= [tcl::mathfunc::min {*}$xs] && $x <= [tcl::mathfunc::max {*}$xs] &&
                $y >= [tcl::mathfunc::min {*}$ys] && $y <= [tcl::mathfunc::max {*}$ys]}]
}

# Take the paths above the range from a wire, with the wires on the range's top layer that join them and pads for
# the vias below that those reach, without terminals.
proc floating_paths {paths top_layer frozen} {
  set kept {}
  set top_wires {}
  set down_vias {}
  set joints {}
  foreach path $paths {
    set items {}
    foreach item [lindex $path 3] {
      if {[lindex $item 0] ni {ITERM BTERM}} {
        lappend items $item
      }
    }
    lset path 3 $items
    set layers [path_layers $path]
    if {$layers eq [list $top_layer]} {
      lappend top_wires $path
      continue
    }
    if {$top_layer in $layers} {
      lappend down_vias $path
    }
    foreach name $layers {
      if {$name in $frozen} {
        lappend kept $path
        if {$top_layer in $layers} {
          lappend joints {*}[path_points $path]
        }
        break
      }
    }
  }

  # take in the top layer's wires that touch a kept via, and those that touch them in turn
  set growing 1
  while {$growing} {
    set growing 0
    set left {}
    foreach path $top_wires {
      set points [path_points $path]
      set joined 0
      foreach joint $joints {
        if {[on_segment $joint $points]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        foreach point $points {
          foreach other $kept {
            if {[[lindex $other 0] getName] eq $top_layer && [on_segment $point [path_points $other]]} {
              set joined 1
              break
            }
          }
        }
      }
      if {$joined} {
        lappend kept $path
        lappend joints {*}$points
        set growing 1
      } else {
        lappend left $path
      }
    }
    set top_wires $left
  }

  # Cover the top-layer pad of each via below that the kept wires reach, so that their metal keeps its shape.
  foreach path $down_vias {
    set point [lindex [path_points $path] 0]
    set joined 0
    foreach other $kept {
      if {[[lindex $other 0] getName] eq $top_layer && [on_segment $point [path_points $other]]} {
        set joined 1
      }
    }
    if {!$joined} {
      continue
    }
    foreach item [lindex $path 3] {
      if {[lindex $item 0] in {TECH_VIA VIA}} {
        foreach box [[lindex $item 1] getBoxes] {
          if {[[$box getTechLayer] getName] eq $top_layer} {
            set layer [$box getTechLayer]
            lappend kept [list $layer ROUTED NULL [list [list POINT {*}$point] \
              [list RECT [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
          }
        }
      }
    }
  }
  return $kept
}

# Hold a net as special wiring of the same shapes, so that the router leaves it, and keep its paths to restore.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $swire $via {*}[odb::dbShape_getViaXY $shape] NONE
    } else {
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
        [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
  }
  set paths [decode_wire $wire]
  odb::dbWire_destroy $wire
  $net setSpecial
  return $paths
}

proc release_net {net paths} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  encode_wire $net $paths
}

# A net with a pin above the range, such as a partition's, is routed anew, because floating metal would lie on it.
proc has_high_pin {net lost frozen} {
  set terms [$net getITerms]
  if {[dict exists $lost [$net getName]]} {
    lappend terms {*}[dict get $lost [$net getName]]
  }
  foreach iterm $terms {
    foreach pair [$iterm getGeometries] {
      if {[[lindex $pair 0] getName] in $frozen} {
        return 1
      }
    }
  }
  return [llength [$net getBTerms]]
}

# Drop a touched net's wire, and return the paths that stay as floating metal.
proc drop_wire {net lost top_layer frozen keep_floating} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [decode_wire $wire]
  odb::dbWire_destroy $wire
  if {!$keep_floating} {
    return {}
  }
  if {[has_high_pin $net $lost $frozen]} {
    puts "eco: [$net getName] has a pin above $top_layer and is routed anew"
    return {}
  }
  set kept [floating_paths $paths $top_layer $frozen]
  puts "eco: [$net getName] leaves [llength $kept] paths as floating metal"
  return $kept
}

proc frozen_shapes {prints frozen} {
  set shapes {}
  foreach shape $prints {
    if {[lindex $shape 0] in $frozen} {
      lappend shapes $shape
    }
  }
  return $shapes
}

set wires_before [wire_prints]
set cells_before [cell_places]

# Lift dont_touch from the cells and nets that a move names, for the move alone, because the spares and their tie
# nets carry it and the database refuses to rewire them.
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::kept_dont_touch $object
  }
}
set kept_dont_touch {}

# move the pins
set touched {}
set lost [dict create]
foreach move [read_patch $::env(ECO_PATCH)] {
  lassign $move inst_name pin_name net_name create number
  set where "$::env(ECO_PATCH) line $number"
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
    error "eco: $where: $inst_name has no signal pin $pin_name"
  }
  lift_dont_touch $inst
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    refuse_net $old $where
    lift_dont_touch $old
    set old_name [$old getName]
    lappend touched $old
    dict lappend lost $old_name $iterm
    $iterm disconnect
  }
  if {$net_name ne "-"} {
    set net [$block findNet $net_name]
    if {$create} {
      if {$net ne "NULL"} {
        error "eco: $where: net $net_name exists already"
      }
      set net [odb::dbNet_create $block $net_name]
    } elseif {$net eq "NULL"} {
      error "eco: $where: no net $net_name"
    }
    refuse_net $net $where
    lift_dont_touch $net
    $iterm connect $net
    lappend touched $net
  }
  puts "eco: $inst_name/$pin_name moves from $old_name to $net_name"
}

# keep the spares, used or not, out of later optimisation
foreach object [lsort -unique $kept_dont_touch] {
  $object setDoNotTouch 1
}
set touched [lsort -unique $touched]
set touched_names [lmap net $touched {$net getName}]
puts "eco: [llength $touched] nets touched: $touched_names"

# Route the touched nets on the lower layers, so that the masks above stay.
set eco_routing_layers M2-M4
if {[info exists ::env(ECO_ROUTING_LAYERS)]} {
  set eco_routing_layers $::env(ECO_ROUTING_LAYERS)
}

# name the layers above the range
set top_layer [lindex [split $eco_routing_layers -] end]
set frozen {}
set above 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {$above && [$layer getType] in {ROUTING CUT}} {
    lappend frozen [$layer getName]
  }
  if {[$layer getName] eq $top_layer} {
    set above 1
  }
}

# Drop the wires of the nets that lose pins, but for the paths above the range and the wires on its top layer that
# join them. Those stay in place as floating metal on a net of their own, whole down to the top layer so that they
# keep its minimum area, and the router keeps clear of them. With ECO_FLOATING=0 they go too, and the masks above
# change. A net that only gains pins keeps its wire, and the router adds the branches.
set keep_floating [expr {![info exists ::env(ECO_FLOATING)] || $::env(ECO_FLOATING)}]
set floating_name metal_eco_floating
set floating [odb::dbNet_create $block $floating_name]
set floating_paths {}
set gaining {}
foreach net $touched {
  if {[dict exists $lost [$net getName]]} {
    lappend floating_paths {*}[drop_wire $net $lost $top_layer $frozen $keep_floating]
  } elseif {[$net getWire] ne "NULL"} {
    lappend gaining $net
  }
}
encode_wire $floating $floating_paths

# Hold every other net as special wiring of the same shapes, because the router moves neighbours and clock trunks
# of ordinary nets to make way, whatever their wire type or dont_touch. Each net gets its own wire back after
# routing, exactly as it was decoded.
set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $touched_names [$net getName]] < 0} {
    dict set held [$net getName] [hold_net $net]
  }
}
puts "eco: [dict size $held] nets held"

# keep to the range net by net where the tool can
if {[info commands ::eco_net_layers] ne ""} {
  ::eco_net_layers $touched $eco_routing_layers
} else {
  puts "eco: no layer range by net, so the touched nets may use every routing layer"
}

# route the touched nets alone
set gaining_before [wire_prints $gaining]
set gaining_paths [dict create]
foreach net $gaining {
  dict set gaining_paths [$net getName] [decode_wire [$net getWire]]
}
detailed_route -output_drc $reports/metal_eco_drc.rpt -droute_end_iter 64

# Where the router took wire above the range off a net that gains pins, route that net again from its floating
# paths, as for the nets that lose pins.
set again {}
set gaining_after [wire_prints $gaining]
foreach net $gaining {
  set name [$net getName]
  if {[frozen_shapes [dict get $gaining_before $name] $frozen] ne [frozen_shapes [dict get $gaining_after $name] $frozen]} {
    lappend again $net
  }
}
if {[llength $again]} {
  puts "eco: [llength $again] nets lost wire above $top_layer and are routed again: [lmap net $again {$net getName}]"
  set floating_paths [expr {[dict exists $held $floating_name] ? [dict get $held $floating_name] : {}}]
  foreach net $again {
    encode_wire $net [dict get $gaining_paths [$net getName]]
    lappend floating_paths {*}[drop_wire $net $lost $top_layer $frozen $keep_floating]
  }
  if {[llength $floating_paths]} {
    release_net $floating $floating_paths
    dict set held $floating_name [hold_net $floating]
  }
  detailed_route -output_drc $reports/metal_eco_drc_again.rpt -droute_end_iter 64
}

# give the held nets their wires back
dict for {name paths} $held {
  release_net [$block findNet $name] $paths
}
if {![dict exists $held $floating_name]} {
  odb::dbNet_destroy $floating
}

# Check the whole layout again with every net in place, and count the markers.
drt::check_drc -output_file $reports/metal_eco_check.rpt
set violations 0
foreach name {metal_eco_drc metal_eco_drc_again metal_eco_check} {
  if {[file exists $reports/$name.rpt]} {
    set file [open $reports/$name.rpt]
    set text [read $file]
    close $file
    set found [regexp -all -line {^\s*violation type} $text]
    if {!$found && [string trim $text] ne ""} {
      error "eco: $reports/$name.rpt has text but no violation this stage can count"
    }
    set violations [expr {max($violations, $found)}]
  }
}
# Count opens and dead ends by metal where the tool has such a check.
set faults 0
if {[info commands ::eco_wiring_faults] ne ""} {
  set faults [::eco_wiring_faults $floating_name]
} else {
  puts "eco: no wiring check in this tool, so opens by metal are unchecked"
}
check_antennas -report_file $reports/metal_eco_antenna.rpt

# List the nets whose wiring changed, and what each layer lost and gained.
set wires_after [wire_prints]
set others {}
set removed [dict create]
set added [dict create]
set file [open $reports/metal_eco_wires.txt w]
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
  if {$old eq $new} {
    continue
  }
  set lines {}
  set kept 0
  foreach shape $old {
    if {[lsearch -sorted -exact $new $shape] < 0} {
      lappend lines "  - $shape"
      dict incr removed [lindex $shape 0]
    } else {
      incr kept
    }
  }
  foreach shape $new {
    if {[lsearch -sorted -exact $old $shape] < 0} {
      lappend lines "  + $shape"
      dict incr added [lindex $shape 0]
    }
  }
  set kind [expr {[lsearch -exact [concat $touched_names $floating_name] $name] >= 0 ? "touched" : "other"}]
  if {$kind eq "other"} {
    lappend others $name
  }
  puts $file "$kind $name: kept $kept of [llength $old] shapes, now [llength $new]"
  puts $file [join $lines \n]
}
close $file

# Compare the masks: the shapes of each layer, whatever net they belong to.
proc layer_shapes {prints} {
  set shapes [dict create]
  dict for {name list} $prints {
    foreach shape $list {
      dict set shapes [concat [lindex $shape 0] [lrange $shape 2 end]] 1
    }
  }
  return $shapes
}

set masks_before [layer_shapes $wires_before]
set masks_after [layer_shapes $wires_after]
set mask_removed [dict create]
set mask_added [dict create]
foreach key [dict keys $masks_before] {
  if {![dict exists $masks_after $key]} {
    dict incr mask_removed [lindex $key 0]
  }
}
foreach key [dict keys $masks_after] {
  if {![dict exists $masks_before $key]} {
    dict incr mask_added [lindex $key 0]
  }
}
set changed_frozen {}
foreach layer $frozen {
  if {[dict exists $mask_removed $layer] || [dict exists $mask_added $layer]} {
    lappend changed_frozen $layer
  }
}

proc count {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set file [open $reports/metal_eco_layers.txt w]
puts $file "Shapes by layer: on the nets that changed, and in the mask whatever the net"
puts $file [format "%-6s %10s %10s %10s %10s" layer net_removed net_added mask_removed mask_added]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set figures [list [count $removed $name] [count $added $name] [count $mask_removed $name] [count $mask_added $name]]
  if {[tcl::mathop::+ {*}$figures]} {
    puts $file [format "%-6s %10d %10d %10d %10d" $name {*}$figures]
  }
}
puts $file "other nets changed: [llength $others] $others"
puts $file "layers above $top_layer changed: $changed_frozen"
close $file
puts "eco: [llength $others] other nets changed, layers above $top_layer changed: [expr {[llength $changed_frozen] ? $changed_frozen : "none"}]"
puts "eco: mask shapes removed by layer: $mask_removed"
puts "eco: mask shapes added by layer: $mask_added"
puts "eco: $violations router markers, $faults wiring faults"

set cells_moved [expr {[cell_places] ne $cells_before}]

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
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/metal_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/metal_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_eco_electrical.rpt
record_stage metal_eco 0 $violations

if {$cells_moved} {
  error "eco: a cell was added, removed, moved or resized"
}
if {[llength $others]} {
  error "eco: the wiring of [llength $others] nets that the patch does not touch changed (see $reports/metal_eco_wires.txt)"
}
if {$violations || $faults} {
  error "eco: the router left $violations violations and $faults wiring faults"
}
if {[llength $changed_frozen]} {
  error "eco: the patch changed layers above $top_layer: $changed_frozen (see $reports/metal_eco_layers.txt)"
}
