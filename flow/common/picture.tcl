# Picture of a placed or routed layout

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Cells and macros, without the layers of the grid and the wires
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {"Layers/*" false} \
  -display_option {"Instances/Physical/*" false} \
  $::env(PICTURE_FILE)
