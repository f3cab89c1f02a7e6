# Lane spare-cell pool

# Cluster contents, as at the 8K60 top
# The flops are the block's own scan flop and the gates RVT. Each cluster takes about 2.1 um2.
set spare_mix {
    flop     SDFHx1_ASAP7_75t_R  2
    inv_x2   INVx2_ASAP7_75t_R   2
    inv_x4   INVx4_ASAP7_75t_R   1
    buf_x2   BUFx2_ASAP7_75t_R   1
    buf_x4   BUFx4_ASAP7_75t_R   1
    nand2    NAND2x1_ASAP7_75t_R 1
    nor2     NOR2x1_ASAP7_75t_R  1
    and2     AND2x2_ASAP7_75t_R  1
    or2      OR2x2_ASAP7_75t_R   1
    xor2     XOR2x1_ASAP7_75t_R  1
    aoi22    AOI22x1_ASAP7_75t_R 1
    oai22    OAI22x1_ASAP7_75t_R 1
    ao21     AO21x1_ASAP7_75t_R  1
    tie_high TIEHIx1_ASAP7_75t_R 1
    tie_low  TIELOx1_ASAP7_75t_R 1
}

# Cluster grid
# Nine clusters of 18 cells come to about 1.4% of the cells and 1.1% of the cell area. On a 3 x 3 grid
# no point of the die lies farther than about 13 um from an anchor, so tree and hold buffers placed later
# stay well inside the 30 um rule. Each anchor takes the emptiest 6 um square within 4 um of its tile's
# centre, because clusters in the densest stage-6 logic would push its cells aside.
set spare_grid {3 3}
set spare_search 4.0
set spare_bin 2.0
set spare_reach 30.0

set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $unit}]
set die_height [expr {[[$block getDieArea] yMax] / $unit}]

# Count the placed cells in bins of 2 um
set bins [dict create]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr bins [list [expr {int($x / $unit / $spare_bin)}] [expr {int($y / $unit / $spare_bin)}]]
    incr placed
}

proc crowd {x y} {
    global bins spare_bin
    set column [expr {int($x / $spare_bin)}]
    set row [expr {int($y / $spare_bin)}]
    set count 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $bins $key]} {
                incr count [dict get $bins $key]
            }
        }
    }
    return $count
}

# Find the anchor of each tile
lassign $spare_grid columns rows
set anchors {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set centre_x [expr {($column + 0.5) * $die_width / $columns}]
        set centre_y [expr {($row + 0.5) * $die_height / $rows}]
        set best {}
        for {set dx -$spare_search} {$dx <= $spare_search} {set dx [expr {$dx + 0.5}]} {
            for {set dy -$spare_search} {$dy <= $spare_search} {set dy [expr {$dy + 0.5}]} {
                if {hypot($dx, $dy) > $spare_search} {
                    continue
                }
                set score [list [crowd [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]] [expr {hypot($dx, $dy)}]]
                if {$best eq "" || [lindex $score 0] < [lindex $best 0]
                        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                    set best [list {*}$score [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
                }
            }
        }
        lappend anchors [lrange $best 2 3]
    }
}

# Check the reach of the grid over the whole die
set farthest 0.0
for {set x 0.0} {$x <= $die_width} {set x [expr {$x + 1.0}]} {
    for {set y 0.0} {$y <= $die_height} {set y [expr {$y + 1.0}]} {
        set nearest [tcl::mathfunc::min {*}[lmap anchor $anchors {expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1])}}]]
        set farthest [expr {max($farthest, $nearest)}]
    }
}
if {$farthest > $spare_reach} {
    error [format "spare cells: a point of the die lies %.1f um from the nearest cluster" $farthest]
}
puts [format "spare cells: %d clusters, every point of the die within %.1f um of one" [llength $anchors] $farthest]

# Insert each cluster in rows of about 3 um around its anchor, inputs tied low and outputs open
# The legalizer then moves the cells and their neighbours onto free sites nearby.
set clock_net [$block findNet core_clk]
set plan_file [open $build/spare_clusters.txt w]
puts $plan_file "# cluster anchor_x_um anchor_y_um cell master"
set site_width 0.054
set row_height 0.27
set spare_cells {}
set tie_nets {}
set spare_area 0.0
set index 0
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y
    set tag [format "spare_%02d" $index]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${tag}_tie]
    set tie_net [odb::dbNet_create $block ${tag}_tie_low]
    [$tie findITerm L] connect $tie_net
    lappend tie_nets ${tag}_tie_low
    set members [list $tie]
    foreach {kind master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${tag}_${kind}_$copy]
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend members $cell
        }
    }
    set row 0
    set offset 0.0
    foreach cell $members {
        set width [expr {[[$cell getMaster] getWidth] / $unit}]
        if {$offset + $width > 3.0} {
            incr row
            set offset 0.0
        }
        set x [expr {round(($anchor_x - 1.5 + $offset) / $site_width) * $site_width}]
        set y [expr {round(($anchor_y + ($row - 2) * $row_height) / $row_height) * $row_height}]
        $cell setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
        $cell setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        set spare_area [expr {$spare_area + $width * $row_height}]
        puts $plan_file [format "%s %.3f %.3f %s %s" $tag $anchor_x $anchor_y [$cell getName] [[$cell getMaster] getName]]
    }
    set spare_cells [concat $spare_cells [lrange $members 1 end]]
    incr index
}
close $plan_file
global_connect

# Keep repair, resizing and buffering off the spare gates and their tie nets
# The flops stay free, because the tree builder stops on a sink that it may not touch.
set gates [lmap cell $spare_cells {
    if {[[$cell getMaster] isSequential]} continue
    $cell getName
}]
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]
set total [expr {[llength $spare_cells] + [llength $anchors]}]
puts [format "spare cells: %d cells, %.1f um2 in %d clusters, %.2f %% of %d placed cells" $total $spare_area \
    [llength $anchors] [expr {100.0 * $total / ($placed + $total)}] [expr {$placed + $total}]]
