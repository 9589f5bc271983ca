set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_IN)

# outlines of macros and cells, without layers, so that the picture stays small
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_OUT)
