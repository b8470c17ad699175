# Layout picture of a stage, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# At coarser than 0.2 um a pixel the viewer leaves out cells a row high, so the block would look empty.
# Wires, the grid and the fillers stay hidden so that the macros, the streets and the placed cells show. Of
# the layers only M4 is drawn, where the SRAM obstruction fills the macro and no standard cell has a shape.
set options {
  -resolution 0.2
  -display_option {{Shape Types/Routing/*} false}
  -display_option {{Shape Types/Special Routing/*} false}
  -display_option {{Layers/*} false}
  -display_option {{Layers/M4} true}
  -display_option {{Instances/Physical/Fill cell} false}
  -display_option {{Misc/Instances/Names} false}
  -display_option {{Misc/Scale bar} true}
}
save_image {*}$options $::env(PICTURE_PNG)
