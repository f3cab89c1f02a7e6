# Floorplan

source flow/dbf_top/setup.tcl

# Read layout views and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc
source $platform/setRC.tcl

# Fix the outline at 63% utilization, 2:1 on the row grid
# The first routed layout held 52,594 um2 of cells, taps and memories on a die of 404.46 x 202.23 um
# (64.3%). At 63% that needs 83,483 um2, so 757 rows of 0.27 um. The outline is fixed from here on, and
# the core fills the die so that the memories sit flush with its edges.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set row_height 0.27
set rows 757
set die_height [expr {$rows * $row_height}]
set die_width [expr {2 * $die_height}]
puts [format "die %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the line buffer and dither memories
set luma {}
set chroma {}
set dither {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        lappend dither $inst
    } elseif {$master eq "fakeram7_256x256" && [string match *luma* $name]} {
        lappend luma $inst
    } elseif {$master eq "fakeram7_256x256" && [string match *chroma* $name]} {
        lappend chroma $inst
    }
}
if {[llength $luma] != 8 || [llength $chroma] != 4 || [llength $dither] != 1} {
    error "expected 8 luma, 4 chroma and 1 dither memory, found [llength $luma], [llength $chroma] and [llength $dither]"
}

# Sort instances by name
proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}
}

# Place a column of two memories, pins facing east (MY) or west (R0)
# Each column has one memory flush with the south edge and one with the north edge.
set macro_width 33.25
set macro_height 84.0
set channel 14.0
proc place_column {south north x orient} {
    global macro_height die_height
    place_macro -macro_name [$south getName] -location [list $x 0] -orientation $orient
    place_macro -macro_name [$north getName] -location [list $x [expr {$die_height - $macro_height}]] -orientation $orient
}

# Place luma memories in the west half, two mirrored pairs a row
set luma [by_name $luma]
set pair_width [expr {2 * $macro_width + $channel}]
for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$pair * $pair_width}]
    set first [expr {4 * $pair}]
    place_column [lindex $luma $first] [lindex $luma [expr {$first + 1}]] $x MY
    place_column [lindex $luma [expr {$first + 2}]] [lindex $luma [expr {$first + 3}]] \
        [expr {$x + $macro_width + $channel}] R0
}

# Place chroma memories at the east edge, one mirrored pair a row
set chroma [by_name $chroma]
set chroma_x [expr {$die_width - $pair_width}]
place_column [lindex $chroma 0] [lindex $chroma 1] $chroma_x MY
place_column [lindex $chroma 2] [lindex $chroma 3] [expr {$chroma_x + $macro_width + $channel}] R0

# Place the dither memory at the north edge beside the chroma memories, pins toward the lanes
set dither [lindex $dither 0]
set dither_width [expr {[[$dither getMaster] getWidth] / $unit}]
set dither_height [expr {[[$dither getMaster] getHeight] / $unit}]
place_macro -macro_name [$dither getName] \
    -location [list [expr {$chroma_x - $dither_width}] [expr {$die_height - $dither_height}]] -orientation R0
foreach inst [concat $luma $chroma [list $dither]] {
    $inst setPlacementStatus FIRM
}

# Limit the cell density in the band between the luma memory rows
# Every horizontal route across the luma field runs in this band or on M6 over the memories, and a
# full band left a few tracks of overflow at global routing.
set luma_east [expr {2 * $pair_width}]
create_blockage -region [list 0 $macro_height $luma_east [expr {$die_height - $macro_height}]] -max_density 50

# Cut rows around the memories and place taps
# A halo of one micron keeps cells clear of the memory pins on M4.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

write_db $build/1_floorplan.odb
