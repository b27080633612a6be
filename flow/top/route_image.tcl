set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# Signal and clock wires over the macros; supplies, fill and taps hidden.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Shape Types/Special Routing/*" "Shape Types/Pins" \
    "Instances/Physical/*" "Tracks/Pref" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
