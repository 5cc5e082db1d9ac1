# Layout picture

# Run with openroad -exit and QT_QPA_PLATFORM=offscreen.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set image_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$results_dir/3_place.def"}]
set image_png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$results_dir/place.png"}]

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
read_def $image_def

# Draw cells and macros without the supply grid
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Layers/M8 false
  Layers/M9 false
  Layers/V8 false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 0.25 {*}$options $image_png
puts "image: $image_png"
