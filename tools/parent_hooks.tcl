# Parent test options of laypnr

# Count the opens, dead ends and rings of the routed wiring with laypnr's own check, and keep its list.
proc wiring_faults {report} {
  set listing ""
  with_output_to_variable listing {
    set faults [check_wiring -verbose]
  }
  puts $listing
  set file [open $report w]
  puts $file $listing
  close $file
  return $faults
}
