# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(VCU_DEF)

# Hide the grid and the upper layers, so that cells and macros read at a small size
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Detailed view" visible true
foreach layer {M3 M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width $::env(VCU_WIDTH) $::env(VCU_IMAGE)
