set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_VIEWS)/media_slice.lef
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {{Shape Types/Routing/*} false} {Instances/Physical/* false}} {
  lappend options -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
