set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x256.lef fakeram_256x128.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file

# cells and macros, without the grid and the blocked M7 tracks over them
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Blockages/Routing false} \
    $image
