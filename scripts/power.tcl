# Power of a routed level from simulated activity

set level $::env(POWER_LEVEL)
set layouts $::env(POWER_LAYOUTS)
set out $::env(POWER_OUT)

# read the typical corner and the routed level
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $layouts/$level/final.v
link_design $level
read_spef $layouts/$level/final.spef

# Take only the ports' loads and drivers from the constraints. A clock defined here would run at the SDC's rate
# wherever the simulation left it unannotated, so the activity comes from the simulation alone. The routed SDC is
# written in the library's units (fF and ps), which stay the command units here.
set sdc [open $layouts/$level/final.sdc]
set port_lines [regexp -all -inline -line {^set_(?:load|driving_cell|input_transition) .*$} [read $sdc]]
close $sdc
# The constraints name the slow library's driver, whose cell the typical corner has under the same name.
foreach line $port_lines {
  eval [regsub {\s-library\s+\S+} $line ""]
}
puts "power: $level, [llength $port_lines] port load and drive lines"

# annotate the activity of one instance of the level
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# write every leaf instance's power and the pins left unannotated
set table [open $out/instances.tsv w]
set left [open $out/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missed 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {saif user}} {
      puts $left [get_full_name $pin]
      incr missed
    }
  }
}
close $table
close $left
puts "power: $pins pins, $missed without simulated activity"

report_power -digits 4
