# Picture of a routed layout

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Signal wires and macros, without fill, taps and the grid
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {"Instances/Physical/*" false} \
  -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} \
  $::env(PICTURE_FILE)
