# Pictures of the top layout

# Read the placed or routed top named by the environment
foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Draw cells, pins and blockages without wires
save_image -resolution 0.3 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(PICTURE_FILE)

# Draw the power grid over the same view
save_image -resolution 0.3 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Misc/Instances/Blockages true} \
  [file rootname $::env(PICTURE_FILE)]_grid.png
