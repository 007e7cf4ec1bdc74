set platform $::env(PLATFORM_DIR)
source $::env(FLOW_SETTINGS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Display settings that a level may give, such as the supply nets left out so that the cells show.
set options {}
if {[info exists image_display]} {
  foreach {control value} $image_display {
    lappend options -display_option [list $control $value]
  }
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
