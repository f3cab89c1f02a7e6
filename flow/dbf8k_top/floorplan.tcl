# Floorplan of the 8K120 top

source flow/dbf8k_top/setup.tcl

# Read layout views and the netlist
read_layout_views
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Find the line buffer and dither memories and the lane blocks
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
set luma_lanes [lane_blocks luma]
set chroma_lanes [lane_blocks chroma]
if {[llength $luma] != 8 || [llength $chroma] != 4 || [llength $dither] != 1} {
    error "expected 8 luma, 4 chroma and 1 dither memory, found [llength $luma], [llength $chroma] and [llength $dither]"
}
if {[llength $luma_lanes] != 4 || [llength $chroma_lanes] != 2} {
    error "expected 4 luma and 2 chroma lane blocks, found [llength $luma_lanes] and [llength $chroma_lanes]"
}

# Fix the outline at 63% utilization, 2:1 on the row grid
# The final layout at RTL freeze held 55,623 um2 of cells and memories: 10,839 um2 of the top's own
# cells with taps and spares, six lanes of 1,761 um2 of cells each, and 34,218 um2 of memories. At 63%
# that needs 88,290 um2, so a height of 210.1 um. The height is rounded to 209.52 um (776 rows of
# 0.27 um), which is 97 steps of the 2.16 um lane block grid, so that the north blocks stand flush with
# the edge on that grid. The die of 419.04 x 209.52 um (7,760 sites of 0.054 um) then gives 63.4%.
# The outline is fixed from here on, and the core fills the die so that the memories sit flush with its edges.
set row_height 0.27
set rows 776
set die_height [expr {$rows * $row_height}]
set die_width [expr {2 * $die_height}]
puts [format "die %.2f x %.2f um, %d rows" $die_width $die_height $rows]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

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

# Place luma memories in the west, two mirrored pairs a row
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
set dither_x [expr {$chroma_x - $dither_width}]
place_macro -macro_name [$dither getName] \
    -location [list $dither_x [expr {$die_height - $dither_height}]] -orientation R0

# Return the block's signal pin centres on one layer, across the routing direction, in database units
proc pin_offsets {master layer axis} {
    set offsets {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend offsets [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    lsort -integer -unique $offsets
}

# Return the nearest lane block origin at or past a place, searching up or down
# The block's M4 pins must land on the top's M4 tracks and its rows on the top's rows, so y is a
# multiple of both pitches (2.16 um). x is on the sites, and its M5 scan pins on the M5 tracks, which a
# mirror moves by half a track.
proc lane_origin {axis wanted direction orient} {
    global block lane_master unit
    set layer [expr {$axis eq "x" ? "M5" : "M4"}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [lrange [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] 0 1]
    set track [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $track}]
    set step [expr {$axis eq "x" ? round(0.054 * $unit) : round(0.27 * $unit)}]
    set size [expr {$axis eq "x" ? [$lane_master getWidth] : [$lane_master getHeight]}]
    set offsets [pin_offsets $lane_master $layer $axis]
    set origin [expr {$direction eq "up" ? int(ceil(double($wanted) / $step)) * $step : ($wanted / $step) * $step}]
    for {set tries 0} {$tries < 64} {incr tries} {
        set aligned 1
        foreach offset $offsets {
            set at [expr {$orient eq "MY" && $axis eq "x" ? $origin + $size - $offset : $origin + $offset}]
            if {($at - $track) % $pitch} {
                set aligned 0
                break
            }
        }
        if {$aligned} {
            return $origin
        }
        set origin [expr {$direction eq "up" ? $origin + $step : $origin - $step}]
    }
    error "no $axis origin for the lane block near $wanted"
}

# Place one lane block at an origin in database units and check that it landed there
proc place_lane {inst x y orient} {
    global unit
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -orientation $orient
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
    }
}

# Place the luma lane blocks in a column against the luma memories, pins east toward the window
# Two blocks stand at the south edge and two flush with the north edge, so that the channel between
# the pairs lies in the band between the memory rows. The south pair stands one grid step above the
# edge, because the scan and scan enable pins lie on M5 at each block's south edge and the router
# must reach them from below. The blocks of a pair stand as close as the grid allows with at least
# 1 um between them, so that the gap holds no rows and only the routes to those pins.
set lane_master [[lindex $luma_lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / $unit}]
set lane_height [expr {[$lane_master getHeight] / $unit}]
set lane_size [$lane_master getHeight]
set lane_gap [expr {round(1.0 * $unit)}]
set die_top [[$block getDieArea] yMax]
set luma_east [expr {2 * $pair_width}]
set luma_lane_x [lane_origin x [expr {round(($luma_east + 2.0) * $unit)}] up R0]
set south [lane_origin y 1 up R0]
set north [lane_origin y [expr {$die_top - $lane_size}] down R0]
set stack_y [list $south [lane_origin y [expr {$south + $lane_size + $lane_gap}] up R0] \
    [lane_origin y [expr {$north - $lane_size - $lane_gap}] down R0] $north]
foreach inst $luma_lanes y $stack_y {
    place_lane $inst $luma_lane_x $y R0
}

# Place the chroma lane blocks against the dither memory, pins west toward the window
set chroma_lane_x [lane_origin x [expr {round(($dither_x - 2.0 - $lane_width) * $unit)}] down MY]
foreach inst $chroma_lanes y [list $south $north] {
    place_lane $inst $chroma_lane_x $y MY
}
puts [format "lane block origins: luma x %.3f um, chroma x %.3f um, y %s um" [expr {$luma_lane_x / $unit}] \
    [expr {$chroma_lane_x / $unit}] [join [lmap y $stack_y {format %.2f [expr {$y / $unit}]}] ", "]]

# Report the window region between the lane columns and the channel at the band
set window_west [expr {$luma_lane_x / $unit + $lane_width}]
set window_east [expr {$chroma_lane_x / $unit}]
set channel_bottom [expr {[lindex $stack_y 1] / $unit + $lane_height}]
set channel_top [expr {[lindex $stack_y 2] / $unit}]
puts [format "lane blocks %.2f x %.2f um, window region x %.2f to %.2f um (%.2f um wide)" \
    $lane_width $lane_height $window_west $window_east [expr {$window_east - $window_west}]]
puts [format "band between memory rows y %.2f to %.2f um, channel between luma lane pairs y %.2f to %.2f um" \
    $macro_height [expr {$die_height - $macro_height}] $channel_bottom $channel_top]
if {$window_east - $window_west < 20.0 || $channel_top - $channel_bottom < 10.0} {
    error "the lane blocks leave too little room for the window and the band routes"
}
foreach inst [concat $luma $chroma [list $dither] $luma_lanes $chroma_lanes] {
    $inst setPlacementStatus FIRM
}

# Limit the cell density in the band between the luma memory rows
# Every horizontal route across the luma field runs in this band or on M6 over the memories, and a
# full band left a few tracks of overflow at global routing on the 8K60 part.
create_blockage -region [list 0 $macro_height $luma_east [expr {$die_height - $macro_height}]] -max_density 50

# Cut rows around the memories and blocks and place taps
# A halo of at least one micron keeps cells clear of the pins on M4 at the memory and block edges. It is
# 1.2 um wide and 2.2 um high, so that it also closes the slivers of rows between the lane blocks and the
# north and south edges and the 2.4 um column between the north chroma block and the dither memory. No
# spare cluster fits in them, and on the first pool their cells lay 47 um from the nearest spares.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.2 -halo_width_y 2.2

# Report utilization, by the outline rule with the lanes by their cells, and by whole block outlines
# The lane's cell area is that of its slow timing view, which the floorplan check reads as well.
set lane_area ""
set lib [open $lane_views/dbf_lane_block_ss.lib]
while {[gets $lib line] >= 0} {
    if {[regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
        set lane_area $area
        break
    }
}
close $lib
if {$lane_area eq ""} {
    error "no cell area in $lane_views/dbf_lane_block_ss.lib"
}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[string match fakeram* [$master getName]]} {
        set memory_area [expr {$memory_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lane_outlines [expr {6 * $lane_width * $lane_height}]
set die_area [expr {$die_width * $die_height}]
puts [format "cells: top %.1f um2 with taps, one lane %.1f um2, memories %.1f um2" $cell_area $lane_area $memory_area]
puts [format "utilization %.1f%% of both levels' cells and memories, %.1f%% with whole block outlines" \
    [expr {100 * ($cell_area + 6 * $lane_area + $memory_area) / $die_area}] \
    [expr {100 * ($cell_area + $memory_area + $lane_outlines) / $die_area}]]

write_db $build/1_floorplan.odb
