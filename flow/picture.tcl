# Layout picture of a stage, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# signal view, supply wires hidden
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
