foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# macros, the fence and the cell density, without the grid
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Misc/Detailed view" true] \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(IMAGE_OUT)
