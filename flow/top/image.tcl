# Picture of a top stage from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supplies and taps hide the cells at this scale, so they stay out of the picture.
set view {
  foreach control {Nets/Power Nets/Ground Instances/Physical/* Layers/met5 Layers/via4 Misc/Instances/Pins} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls Misc/Instances/Blockages visible true
  save_image -resolution 2 $::env(IMAGE_FILE)
}
gui::show $view false
