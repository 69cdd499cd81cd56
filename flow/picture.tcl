set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# cells and macros without the grid, and the signal wires of a routed design; below about
# 4 pixels a micron the cells are not drawn
set wires [expr {[info exists ::env(PICTURE_WIRES)] ? "true" : "false"}]
save_image -width 1000 \
  -display_option [list Layers/* $wires] \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
