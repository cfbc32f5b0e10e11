# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# read the libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(FLOW_THREADS)

# Bar DFFHQx4, which has no scan twin, scan flops, which come later, and the sizes the platform bars.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, because the sign-off structure check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# constrain with the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
file delete -force $out/stages
synthesize -stages $out/stages

# write and report
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_wns -max > $out/synth_timing.rpt
report_checks -path_count 5 -format full >> $out/synth_timing.rpt
