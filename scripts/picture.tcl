# Picture of a layout from its DEF: openroad -exit scripts/picture.tcl, with
# PLATFORM_DIR, LAYOUT_DEF and LAYOUT_PNG in the environment.
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros and the fence, without the power grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(LAYOUT_PNG)
