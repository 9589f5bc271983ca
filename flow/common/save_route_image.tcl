foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# macros and routed signal wires, without the grid and the fill
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_OUT)
