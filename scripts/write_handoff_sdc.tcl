# Stand-alone hand-off constraints

set level $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)
set output $::env(HANDOFF_OUT)

# read the libraries of every corner that picks the reference pins
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# read the routed database and its parasitics at each corner
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the project's constraints on the built tree, so that each port budget gets its reference pin.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Take each clock's reference pin among the registers behind no clock gate where the mode holds the gates' test
# enable high. OpenSTA, which sign-off and most chip tops time with, passes no edge through a gate so held, so a
# register behind one has no clock arrival there, and every budget counted from it would go untimed. The mean is
# then taken over those registers too, as OpenSTA sees no other.
proc behind_clock_gate {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return 1
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return 1
    }
  }
}

set references {}
if {[info exists ::env(HANDOFF_UNGATED)] && $::env(HANDOFF_UNGATED)} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set ungated {}
    dict for {corner pins} [::clock_arrival::sinks $name] {
      dict for {pin time} $pins {
        if {![behind_clock_gate $pin]} {
          dict set ungated $corner [get_full_name $pin] $time
        }
      }
    }
    set ranked {}
    dict for {corner pins} $ungated {
      set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
      dict for {pin time} $pins {
        dict lappend gaps $pin [expr {abs($time - $mean)}]
      }
      puts "handoff sdc: $name at the $corner corner, [dict size $pins] registers behind no clock gate, mean [format %.2f $mean] ps"
    }
    dict for {pin off} $gaps {
      lappend ranked [list [tcl::mathfunc::max {*}$off] $pin]
    }
    unset gaps
    if {![llength $ranked]} {
      error "handoff sdc: $name reaches no register behind no clock gate"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
    dict set references $name $pin
    puts "handoff sdc: $name counts from $pin, [format %.2f $off] ps from the mean"
  }
}

# write the constraints as the timer holds them
set written $output.written
write_sdc -no_timestamp $written
puts "handoff sdc: $level written by the timer to $written"

# Rewrite the timer's file for a chip top that loads any corner. The stamp and library lines name this machine's
# files and are dropped. A driving cell keeps no library, which names the slow corner, so that each corner finds its
# own BUFx2. Lib-cell derates come once a loaded corner and are kept once.
set in [open $written r]
set out [open $output w]
puts $out "# $level $::env(HANDOFF_MODE) constraints, written by scripts/write_handoff_sdc.tcl (make handoff-sdc)"
set seen {}
set kept 0
while {[gets $in line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]
      && [dict exists $references $clock]} {
    set line [string map [list "\{$pin\}" "\{[dict get $references $clock]\}"] $line]
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  puts $out $line
  incr kept
}
close $in
close $out
file delete $written
puts "handoff sdc: $kept lines of $level in $output"
