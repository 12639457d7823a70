# picture of a routed DEF, for openroad under QT_QPA_PLATFORM=offscreen
# the environment names the DEF (LAYOUT_DEF), the picture (LAYOUT_IMAGE) and its width in
# pixels (LAYOUT_WIDTH); the LEF files come from the flow's platform
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# memories, cells and signal wires; the supply mesh, fill and names would hide them
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set die [[ord::get_db_block] getDieArea]
  set microns_per_pixel [expr {[ord::dbu_to_microns [$die dx]] / $::env(LAYOUT_WIDTH)}]
  save_image -resolution $microns_per_pixel [file normalize $::env(LAYOUT_IMAGE)]
}
gui::show draw_layout false
