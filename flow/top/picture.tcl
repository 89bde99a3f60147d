set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_VIEWS)/media_slice.lef
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid; signal wires on request
set options {}
set hidden {{Nets/Power false} {Nets/Ground false} {Instances/Physical/* false}}
if {![info exists ::env(PICTURE_ROUTES)]} {
  lappend hidden {{Shape Types/Routing/*} false}
}
foreach option $hidden {
  lappend options -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
