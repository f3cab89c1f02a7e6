# Picture of the placed layout

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_views/dbf_lane_block.lef
read_def $::env(DEF)

# Draw cells, memories, blocks and pins without the supply nets
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(IMAGE)
