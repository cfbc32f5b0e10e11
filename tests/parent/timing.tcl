# Parent timing at one corner

set out $::env(PARENT_DIR)
set corner $::env(PARENT_CORNER)
set_thread_count $::env(PARENT_THREADS)

# read the routed parent with its extracted parasitics
foreach lib $::env(PARENT_LIBS) {
  read_liberty $lib
}
read_db $out/parent.odb
read_sdc $out/parent_$corner.sdc
read_spef $out/parent.spef

# The constraints are written in ps, so stop if the libraries read them in another unit.
set period [get_property [get_clocks clk_core] period]
if {abs($period - 1017.25) > 0.01} {
  error "timing: clk_core reads as $period, not 1017.25 ps"
}

# Time every front-end and configuration pin of the block: setup at the slow corner, hold at the fast one.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set file [open $out/timing_$corner.tsv w]
puts $file "pin\tdirection\tslack\tpin_arrival\tstartpoint\tendpoint"
set timed 0
foreach pin [get_pins -of_objects [get_cells u_ec]] {
  set name [get_property $pin lib_pin_name]
  if {![regexp {^(fe_|cfg_in_|cfg_out_)} $name]} {
    continue
  }
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -to $pin -path_delay $delay]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $delay]
  }
  if {[llength $ends] == 0} {
    puts $file "$name\t$direction\tunconstrained\t-\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  set arrival -
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq "u_ec/$name"} {
      set arrival [get_property $point arrival]
    }
  }
  puts $file [format "%s\t%s\t%.2f\t%s\t%s\t%s" $name $direction [get_property $end slack] \
    [expr {$arrival eq "-" ? "-" : [format %.2f $arrival]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  incr timed
}
close $file
puts "timing: $timed block pins timed at the $corner corner"

report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded > $out/timing_$corner.rpt

# Count slew, capacitance and fanout violators of the parent and the block's pins.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.rpt
set file [open $out/electrical_$corner.rpt]
set violators [regexp -all -line {\(VIOLATED\)} [read $file]]
close $file
set file [open $out/electrical_$corner.txt w]
puts $file "violators $violators"
close $file
puts "timing: $violators slew, capacitance and fanout violators at the $corner corner"
