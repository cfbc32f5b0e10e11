# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and the clock tree, and leave out signal wires, supply straps and fill, which would hide them.
set options {}
foreach {control value} {
  "Nets/Signal" false
  "Nets/Clock" true
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/Fill cell" false
} {
  lappend options -display_option [list $control $value]
}

# Draw the layout with its longer side 800 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(800.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width {*}$options $::env(IMAGE)
