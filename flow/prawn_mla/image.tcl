set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_IN)

# cells and macros, without the supply grid
save_image -resolution 0.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
