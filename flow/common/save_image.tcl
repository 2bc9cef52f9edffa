read_db $::env(DESIGN_ODB)

# placement view, supply nets hidden
set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false "Misc/Instances/Pins" true
  "Misc/Instances/Blockages" true "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
