# ============================================================================
# picture.tcl
# Layout picture of a top-level stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(TOP_BUILD)
set stage    $::env(TOP_PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_VIEWS)/wcb_bank.lef
read_lef $::env(TOP_SENSOR_VIEWS)/thermal_sensor.lef
read_def $build/$stage.def

# Display controls only act through save_image when no window is open.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  $build/$stage.png
