# Lane block floorplan

source flow/dbf_lane_block/setup.tcl

# Read layout views and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc
source $platform/setRC.tcl

# Fix the outline at 54.0 x 45.9 um, 1,000 sites by 170 rows
# Synthesis gives about 1,440 um2 of cells, scan flops take it to about 1,570 um2 (63%), and copies,
# repair, the tree and hold buffers to about 72% before fill.
set rows 170
set sites 1000
set die_width [expr {$sites * 0.054}]
set die_height [expr {$rows * 0.27}]
puts [format "die %.3f x %.3f um, %d rows" $die_width $die_height $rows]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Report the area that the netlist takes before scan and repair
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells and taps %.1f um2, %.1f %% of the core" $cell_area [expr {100 * $cell_area / ($die_width * $die_height)}]]

write_db $build/1_floorplan.odb
