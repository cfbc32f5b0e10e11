# Parent layout

set platform $::env(PLATFORM_DIR)
set out $::env(PARENT_DIR)
set_thread_count $::env(PARENT_THREADS)

# read the kit, the block's abstract and model, and the parent netlist
foreach lib $::env(PARENT_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_verilog $out/parent.v
link_design griffin_parent
read_sdc $out/parent_slow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set ec [$block findInst u_ec]
set block_width [expr {[[$ec getMaster] getWidth] / $units}]
set block_height [expr {[[$ec getMaster] getHeight] / $units}]

# Put the block's origin on a multiple of 0.064 um in x and 0.192 um in y, so that its M4, M6 and M7 pins land on
# the parent's tracks, with room west and south for the registers and the wires into the pins.
set west_room 30.0
set south_room 30.0
set far_room 10.0
set origin_x [expr {ceil($west_room / 0.064) * 0.064}]
set origin_y [expr {ceil($south_room / 0.192) * 0.192}]
set die_width [expr {ceil(($origin_x + $block_width + $far_room) / 0.054) * 0.054}]
set die_height [expr {ceil(($origin_y + $block_height + $far_room) / 0.270) * 0.270}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "parent: die %.3f x %.3f um, block origin %.3f %.3f um" $die_width $die_height $origin_x $origin_y]

# place the block
place_macro -macro_name u_ec -location [list $origin_x $origin_y] -orientation R0 -exact
$ec setPlacementStatus FIRM
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Find the block pin that each parent cell serves, and its centre in um. The clock pins are passed over, because
# the clock nets reach the block too.
proc block_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] eq "u_ec"} {
        return $other
      }
    }
  }
  return ""
}

proc centre {iterm} {
  set box [$iterm getBBox]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# place the parent ports opposite their block pins
foreach port {clk_core cfg_clk core_rst_n cfg_rst_n scan_en} {
  lassign [centre [$ec findITerm $port]] x y
  if {$port eq "clk_core"} {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
}
for {set bit 0} {$bit < 24} {incr bit} {
  foreach bus {scan_in scan_out} {
    lassign [centre [$ec findITerm "$bus\[$bit\]"]] x y
    place_pin -pin_name "$bus\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
}

# Start each register or buffer just outside its block pin, staggered so that neighbours do not overlap.
set seeded 0
foreach inst [$block getInsts] {
  if {$inst eq $ec} {
    continue
  }
  set pin [block_pin_of $inst]
  if {$pin eq ""} {
    error "parent: [$inst getName] serves no block pin"
  }
  lassign [centre $pin] x y
  if {$y < $origin_y + 1.0} {
    set slot [expr {int(round(($x - $origin_x) / 0.384))}]
    set location [list [expr {$x - 0.5}] [expr {$origin_y - 3.0 - ($slot % 6) * 0.54}]]
  } else {
    set slot [expr {int(round(($y - $origin_y) / 0.768))}]
    set location [list [expr {$origin_x - 4.0 - ($slot % 2) * 2.0}] $y]
  }
  place_inst -name [$inst getName] -location $location
  incr seeded
}
detailed_placement
puts "parent: $seeded cells placed beside their block pins"

# Build the parent's clock trees for their slews. The timing sessions set the insertion delay on the clock pins.
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_R -root_buf BUFx4_ASAP7_75t_R
detailed_placement
check_placement -verbose

# Build the parent's grid: rails on M1 and M2, M5 straps over the cells, M8 and M9 straps over everything, and V7
# from the M8 straps onto the block's M7 supply straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name parent -voltage_domains CORE -pins M9
add_pdn_stripe -grid parent -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid parent -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid parent -layer M5 -width 0.12 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid parent -layer M8 -width 0.544 -pitch 10.88 -offset 2.0
add_pdn_stripe -grid parent -layer M9 -width 0.544 -pitch 21.76 -offset 4.0
add_pdn_connect -grid parent -layers {M1 M2}
add_pdn_connect -grid parent -layers {M2 M5}
add_pdn_connect -grid parent -layers {M5 M8}
add_pdn_connect -grid parent -layers {M8 M9}
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_ec -halo 1.0
add_pdn_connect -grid block -layers {M7 M8}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# list the V7 cuts of each supply for the strap count
set file [open $out/supply_vias.txt w]
puts $file "origin [expr {[lindex [$ec getOrigin] 0] / $units}] [expr {[lindex [$ec getOrigin] 1] / $units}]"
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M7"} {
        puts $file [format "%s %.3f %.3f %.3f %.3f" $net_name [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
  }
}
close $file

# route globally
set_routing_layers -signal M2-M7
set messages ""
with_output_to_variable messages {
  global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
}
puts $messages
set overflow 0
regexp {(\d+) gcell edges short of free tracks} $messages -> overflow
set crowded [string match *GRT-9012* $messages]

# route in detail
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    set violations unread
  }
}

# Check the wiring for opens where the make include gives a check, and count it as not run where it does not.
set wiring_faults unchecked
if {[info exists ::env(PARENT_HOOKS)] && $::env(PARENT_HOOKS) ne ""} {
  source $::env(PARENT_HOOKS)
  set wiring_faults [wiring_faults $out/wiring.rpt]
}

write_db $out/parent.odb
write_def $out/parent.def

# extract the parent's routing for the timing sessions
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/parent.spef

set file [open $out/layout.txt w]
puts $file "overflow $overflow"
puts $file "crowded $crowded"
puts $file "violations $violations"
puts $file "wiring_faults $wiring_faults"
close $file
puts "parent: overflow $overflow, router violations $violations, wiring faults $wiring_faults"
