# laypnr commands of the metal-only ECO

# Range the touched nets' layers one net at a time. laypnr keeps to the range where it can and warns of the nets
# that leave it (DRT-9860), so the ECO's layer check decides.
proc ::eco_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Count opens, dead ends and rings by metal, but for those of the floating net that the ECO leaves on purpose,
# which has no pin. check_wiring -verbose lists one fault a line, the kind first and then the net.
proc ::eco_wiring_faults {floating} {
  set listing ""
  with_output_to_variable listing {
    set total [check_wiring -verbose]
  }
  set faults 0
  set floating_faults 0
  foreach line [split $listing \n] {
    if {[regexp {^(\w+) (\S+) (\S+) \(} $line -> kind net layer]} {
      if {$net eq $floating} {
        incr floating_faults
      } else {
        incr faults
        puts $line
      }
    }
  }
  if {$faults + $floating_faults != $total} {
    error "eco: check_wiring counted $total faults, of which [expr {$faults + $floating_faults}] were read"
  }
  puts "eco: $faults wiring faults, and $floating_faults on the floating metal"
  return $faults
}
