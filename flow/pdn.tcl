# Power grid

source [file join [file dirname [info script]] open.tcl]

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and the default via array leaves 34, so give the M6-M7 vias a wider pitch.
if {$grid_top_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# find the memories, and those that get straps of their own
set dense_masters [expr {[info exists sram_dense_masters] ? $sram_dense_masters : {}}]
set plain_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $dense_masters && $master ni $plain_masters} {
    lappend plain_masters $master
  }
}

# SRAM supply pins are M4 bars, joined by the M5 straps above them.
if {[llength $plain_masters]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $plain_masters -halo $macro_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Narrow memories get M5 straps of their own, joined to M6, so that their current does not ride on one core strap.
if {[llength $dense_masters]} {
  define_pdn_grid -name sram_dense -voltage_domains CORE -macro -cells $dense_masters -halo $macro_halo
  add_pdn_stripe -grid sram_dense -layer M5 -width $strap_width_m5 -pitch $sram_strap_pitch_m5 \
    -offset [expr {$sram_strap_pitch_m5 / 2}]
  add_pdn_connect -grid sram_dense -layers {M4 M5}
  add_pdn_connect -grid sram_dense -layers {M5 M6}
}

# Partitions bring their supplies up on M6, which the top's M7 straps cross. The halo keeps the top's M6 straps in
# the channels clear of the partitions' edge obstructions, where a cut 56 nm short broke M6 spacing.
if {$level eq "griffin_ec"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells {ec_lane ec_estimator} -halo $partition_grid_halo
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(STAGE_OUTPUT)
