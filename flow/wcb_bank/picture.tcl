# ============================================================================
# picture.tcl
# Layout picture of a bank stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BANK_BUILD)
set stage    $::env(BANK_PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $build/$stage.def

# Cells and arrays over the signal pins, without the supply straps.
save_image -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/$stage.png
