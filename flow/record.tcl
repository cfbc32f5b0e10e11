# Stage figures

# Append one line of figures for this stage to build/flow/records.txt, with a header in a new file.
proc record_stage {stage overflow violations} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {[$core dx] * double([$core dy]) / $units / $units - $macro_area}]

  # Report each loaded corner, the slow one first.
  set corners [lmap scene [sta::scenes] {$scene name}]
  set setup {}
  set hold {}
  foreach corner $corners {
    lappend setup [format %.1f [worst_slack -max -corner $corner]]
    lappend hold [format %.1f [worst_slack -min -corner $corner]]
  }
  set line [format "%-12s %-12s %-15s %10.1f %-15s %8s %6s %10.1f %6.1f %s" $::level $stage [join $setup /] \
    [total_negative_slack -max] [join $hold /] $overflow $violations $cell_area [expr {100.0 * $cell_area / $free}] \
    [clock format [clock seconds] -format %H:%M -gmt 1]]

  file mkdir build/flow
  set path build/flow/records.txt
  set new [expr {![file exists $path]}]
  set file [open $path a]
  if {$new} {
    puts $file [format "%-12s %-12s %-15s %10s %-15s %8s %6s %10s %6s %s" level stage setup_wns_ps setup_tns_ps hold_wns_ps overflow drc cell_um2 util_% utc]
  }
  puts $file $line
  close $file
  puts "record: $line (corners [join $corners /])"
}
