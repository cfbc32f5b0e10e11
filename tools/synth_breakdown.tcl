# Cells of one level by module

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# read the libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(FLOW_THREADS)
set_dont_use $::env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module, with logic optimized across its borders and its cells grouped back into it, so that the
# count follows the netlist that the level ships.
set_keep_hierarchy -all -across

# read the sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build and report by module
file delete -force $out/breakdown_stages
synthesize -stages $out/breakdown_stages
report_cell_usage > $out/breakdown_cells.rpt
report_design_area >> $out/breakdown_cells.rpt
