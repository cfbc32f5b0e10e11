# Metal revision 1 pin moves

read_db $::env(ECO_BASE)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: [$inst getName]/$pin has no net"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the count and the flop that notes a core reset
set count {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count [find_inst "u_regs.core_resets\[$bit\]\$_DFFE_PP_"]
}
set in_reset [find_inst {u_regs.core_in_reset$_DFF_P_}]
set in_reset_n [pin_net $in_reset QN]

# Find the hold term's pin: the one load of the in-reset flop's QN that is no scan input.
set hold_pins {}
foreach iterm [$in_reset_n getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  lappend hold_pins $iterm
}
if {[llength $hold_pins] != 1} {
  error "patch: the QN of [$in_reset getName] has [llength $hold_pins] functional loads, not one"
}
set hold_pin [lindex $hold_pins 0]
puts "patch: the hold term is [[$hold_pin getInst] getName]/[[$hold_pin getMTerm] getName]\
  ([[[$hold_pin getInst] getMaster] getName])"

# A spare is free while every input is on its bank's tie net and its output has no net.
proc free_spare {bank kind} {
  set inst [[ord::get_db_block] findInst ${bank}_$kind]
  if {$inst eq "NULL"} {
    return ""
  }
  set low [[ord::get_db_block] findNet ${bank}_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      return ""
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return ""
    }
  }
  return $inst
}

# Take the bank nearest the count's registers. The whole patch stays in that one bank, because a net between two banks
# in the north channel found no way on M2 to M4 between the held wires.
set sum_x 0
set sum_y 0
foreach inst [concat $count [list $in_reset]] {
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / 9}]
set target_y [expr {$sum_y / 9}]
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_tielo$} [$inst getName] -> bank]} {
    lassign [center $inst] x y
    lappend banks [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $bank]
  }
}
if {![llength $banks]} {
  error "patch: no spare bank"
}
lassign [lindex [lsort -integer -index 0 $banks] 0] distance bank
puts [format "patch: bank %s, %.1f um from the count" $bank [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

set cells [dict create]
foreach {role kind} {pair_01 nor2_0  pair_23 nor2_1  pair_45 aoi21  pair_67 oai21  low_half nand2_0  high_half nand2_1
  low_all inv  high_all xor2  held mux2} {
  set inst [free_spare $bank $kind]
  if {$inst eq ""} {
    error "patch: ${bank}_$kind is not a free spare"
  }
  dict set cells $role [$inst getName]
}
set high [[ord::get_db_block] findNet ${bank}_high]
if {$high eq "NULL"} {
  error "patch: ${bank}_tiehi has no net"
}
set one [$high getName]

# write the moves
set moves {}
proc move {inst pin net {new ""}} {
  lappend ::moves [string trim "$inst $pin $net $new"]
}

# Build q0 & q1 and q2 & q3 with NOR2, q4 & q5 with the AOI21 (one input on both AND pins) and q6 & q7 with the OAI21
# (its B pin on the bank's TIEHI).
set count_n [lmap inst $count {[pin_net $inst QN] getName}]
foreach {role first second} {pair_01 0 1 pair_23 2 3} {
  move [dict get $cells $role] A [lindex $count_n $first]
  move [dict get $cells $role] B [lindex $count_n $second]
  move [dict get $cells $role] Y m1_count_$role new
}
move [dict get $cells pair_45] A1 [lindex $count_n 4]
move [dict get $cells pair_45] A2 [lindex $count_n 4]
move [dict get $cells pair_45] B [lindex $count_n 5]
move [dict get $cells pair_45] Y m1_count_pair_45 new
move [dict get $cells pair_67] A1 [lindex $count_n 6]
move [dict get $cells pair_67] A2 [lindex $count_n 7]
move [dict get $cells pair_67] B $one
move [dict get $cells pair_67] Y m1_count_pair_67 new

# each half all ones: NAND2, then the INV or the XOR2 with one input on the TIEHI
move [dict get $cells low_half] A m1_count_pair_01
move [dict get $cells low_half] B m1_count_pair_23
move [dict get $cells low_half] Y m1_count_low_half_n new
move [dict get $cells high_half] A m1_count_pair_45
move [dict get $cells high_half] B m1_count_pair_67
move [dict get $cells high_half] Y m1_count_high_half_n new
move [dict get $cells low_all] A m1_count_low_half_n
move [dict get $cells low_all] Y m1_count_low_half new
move [dict get $cells high_all] A m1_count_high_half_n
move [dict get $cells high_all] B $one
move [dict get $cells high_all] Y m1_count_high_half new

# Hold the count at all ones: the hold term reads in_reset_n | all_ones, an AO22 with its second term on the TIEHI.
move [dict get $cells held] A1 m1_count_low_half
move [dict get $cells held] A2 m1_count_high_half
move [dict get $cells held] B1 [$in_reset_n getName]
move [dict get $cells held] B2 $one
move [dict get $cells held] Y m1_in_reset_n_held new
move [[$hold_pin getInst] getName] [[$hold_pin getMTerm] getName] m1_in_reset_n_held

# Move every reader of metal revision bit 0 from its TIELO to the TIEHI beside it.
set low [find_inst {u_regs.g_metal[0].u_bit.u_low}]
set high [find_inst {u_regs.g_metal[0].u_bit.u_high}]
set low_net [pin_net $low L]
set readers {}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend readers $iterm
  }
}
if {![llength $readers]} {
  error "patch: nothing reads [$low getName]"
}
set high_net [[$high findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_name m1_revision_bit0_high
  move [$high getName] H $high_name new
} else {
  if {[llength [$high_net getITerms]] > 1} {
    error "patch: [$high getName] already drives a load"
  }
  set high_name [$high_net getName]
}
foreach iterm $readers {
  move [[$iterm getInst] getName] [[$iterm getMTerm] getName] $high_name
}

# save
set file [open $::env(ECO_PATCH) w]
puts $file "# metal revision 1, from [file tail $::env(ECO_BASE)]"
puts $file [join $moves \n]
close $file
puts "patch: [llength $moves] pin moves written to $::env(ECO_PATCH)"
