# Spare-cell pool of the 8K120 top

# Cluster contents
# The flops are the design's own scan flop, so that a later register needs no new library cell. The gates
# are RVT like most of the logic: a spare leaks for the life of the part and is used mostly for slow
# control fixes, and an RVT gate still makes most stages at SS. The mix leaves out what two spares make
# together (AND and OR from NAND, NOR and an inverter, a buffer from the two inverters) and the spare
# tie-low, because the cluster's own tie cell can drive a new low input. This keeps a cluster at 1.6 um2,
# so that clusters can stand close together within 2% of the cell area.
set spare_mix {
    flop     SDFHx1_ASAP7_75t_R   2
    inv_x2   INVx2_ASAP7_75t_R    2
    buf_x4   BUFx4_ASAP7_75t_R    1
    nand2    NAND2x1_ASAP7_75t_R  1
    nor2     NOR2x1_ASAP7_75t_R   1
    xor2     XOR2xp5_ASAP7_75t_R  1
    aoi22    AOI22xp5_ASAP7_75t_R 1
    oai22    OAI22xp5_ASAP7_75t_R 1
    ao21     AO21x1_ASAP7_75t_R   1
    tie_high TIEHIx1_ASAP7_75t_R  1
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Cluster rule
# The core is cut into tiles of about 34 um, one cluster a tile with cells in it, at the tile's cell
# nearest the weighted centre of its cells. A tile whose cells lie farther than the radius from that
# anchor is cut in four, and a heavy one in two. The radius leaves 8 um for the clock tree and the
# repair buffers that later land in sparse places, which came to 34 um from the nearest cluster at a
# radius of 26. Cells of the units where a change is most likely weigh three times, so their clusters
# stand closer together: the input and configuration units, frame control and the status path, the
# output unit, the window with its centre copies, and every cell within 40 um of the
# west or east edge, where the stream enters and leaves. The lane blocks keep pools of their own, and
# no cluster stands over them. A cluster whose few cells all lie within reach of another is dropped.
set spare_tiles {12 6}
set spare_radius 22.0
set spare_group_weight 3500
set spare_small_group 100
set spare_edge_band 40.0
set spare_macro_clearance 3.0
set spare_priority {u_input.* u_config.* u_frame_ctrl.* *status* u_output.* u_linebuf.u_window.*}

proc spare_weight {name x die_width} {
    global spare_priority spare_edge_band
    if {$x < $spare_edge_band || $x > $die_width - $spare_edge_band} {
        return 3
    }
    foreach pattern $spare_priority {
        if {[string match $pattern $name]} {
            return 3
        }
    }
    return 1
}

# Return {anchor_x anchor_y cells reach items} for each cluster of a tile
proc spare_tile {x0 y0 x1 y1 items} {
    global spare_radius spare_group_weight
    if {![llength $items]} {
        return {}
    }
    set weight 0
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        lassign $item name x y w
        incr weight $w
        set sum_x [expr {$sum_x + $w * $x}]
        set sum_y [expr {$sum_y + $w * $y}]
    }
    set anchor [spare_anchor $items [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    if {$anchor eq ""} {
        puts [format "spare cells: no cluster for %d cells beside the macros at (%.1f, %.1f)" [llength $items] $x0 $y0]
        return {}
    }
    lassign $anchor anchor_x anchor_y
    set reach 0.0
    foreach item $items {
        set reach [expr {max($reach, hypot([lindex $item 1] - $anchor_x, [lindex $item 2] - $anchor_y))}]
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {($reach <= $spare_radius && $weight <= $spare_group_weight) || max($width, $height) < 8.0} {
        return [list [list $anchor_x $anchor_y [llength $items] $reach $items]]
    }
    if {$reach > $spare_radius} {
        set xs [list $x0 [expr {$x0 + $width / 2}] $x1]
        set ys [list $y0 [expr {$y0 + $height / 2}] $y1]
    } elseif {$width >= $height} {
        set xs [list $x0 [expr {$x0 + $width / 2}] $x1]
        set ys [list $y0 $y1]
    } else {
        set xs [list $x0 $x1]
        set ys [list $y0 [expr {$y0 + $height / 2}] $y1]
    }
    set parts {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            lassign [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]] a0 b0 a1 b1
            set inside {}
            foreach item $items {
                lassign $item name x y
                if {$x >= $a0 && $x < $a1 && $y >= $b0 && $y < $b1} {
                    lappend inside $item
                }
            }
            set parts [concat $parts [spare_tile $a0 $b0 $a1 $b1 $inside]]
        }
    }
    return $parts
}

# Take the emptiest place near the centre that stands clear of every memory and lane block
# Among the cells within the search radius of the weighted centre, or the nearest one where none is, the
# anchor is the cell whose 6 um square holds the fewest cells. On the first pool, anchors at the centre
# stood in the densest lane logic, and the cells that the legalizer moved around them cost the lanes
# about 20 ps of setup slack.
set spare_search 6.0
set spare_bin 2.0

proc spare_crowd {x y} {
    global spare_bins spare_bin
    set column [expr {int($x / $spare_bin)}]
    set row [expr {int($y / $spare_bin)}]
    set count 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $spare_bins $key]} {
                incr count [dict get $spare_bins $key]
            }
        }
    }
    return $count
}

# Compare two scores, each a list of figures where the lower wins, the first figure first
proc spare_better {score best} {
    if {$best eq ""} {
        return 1
    }
    foreach a $score b $best {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

proc spare_anchor {items centre_x centre_y} {
    global spare_search
    set best ""
    set best_score ""
    foreach item $items {
        lassign $item name x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {![spare_clear $x $y]} {
            continue
        }
        set score [list [expr {$distance <= $spare_search ? 0 : 1}] \
            [expr {$distance <= $spare_search ? [spare_crowd $x $y] : 0}] $distance]
        if {[spare_better $score $best_score]} {
            set best [list $x $y]
            set best_score $score
        }
    }
    if {$best ne ""} {
        return $best
    }

    # Step out up to 40 um, straight and diagonally, from the cell nearest the centre where every cell lies
    # beside a memory or block
    # A tile that finds no clear place gets no cluster. Its cells, such as the dither memory's clock gate
    # in the corner between the north chroma block and the memory, are then left to the clusters around,
    # and the spare report measures their reach.
    set nearest [lindex [lsort -real -index 0 [lmap item $items {
        list [expr {hypot([lindex $item 1] - $centre_x, [lindex $item 2] - $centre_y)}] [lindex $item 1] [lindex $item 2]
    }]] 0]
    lassign $nearest distance x y
    for {set step 0.5} {$step <= 40.0} {set step [expr {$step + 0.5}]} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
            if {[spare_clear [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]} {
                return [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
            }
        }
    }
    return ""
}

# Keep anchors off the die edges as well as the macros
# On the first pool two anchors stepped out past the north edge from the column beside the dither
# memory, and their clusters legalized 47 um away.
proc spare_clear {x y} {
    global spare_macro_boxes spare_macro_clearance die_width die_height
    if {$x < $spare_macro_clearance || $x > $die_width - $spare_macro_clearance
            || $y < $spare_macro_clearance || $y > $die_height - $spare_macro_clearance} {
        return 0
    }
    foreach box $spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $spare_macro_clearance && $x < $x1 + $spare_macro_clearance
                && $y > $y0 - $spare_macro_clearance && $y < $y1 + $spare_macro_clearance} {
            return 0
        }
    }
    return 1
}

# Skip the port buffers that still stand at their pins over a memory, ahead of legalization
proc spare_inside {x y} {
    global spare_macro_boxes
    foreach box $spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Collect the placed cells, the memories and the lane blocks
set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $unit}]
set die_height [expr {[[$block getDieArea] yMax] / $unit}]
set spare_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_macro_boxes [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
            [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
}
set items {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
    if {[spare_inside $x $y]} {
        set name [string map {\\ {}} [$inst getName]]
        lappend items [list $name $x $y [spare_weight $name $x $die_width]]
    }
}
set spare_bins [dict create]
foreach item $items {
    dict incr spare_bins [list [expr {int([lindex $item 1] / $spare_bin)}] [expr {int([lindex $item 2] / $spare_bin)}]]
}
puts "spare cells: [llength $items] placed cells, [llength $spare_macro_boxes] memories and lane blocks"

# Find the clusters, tile by tile
lassign $spare_tiles columns rows
set tile_width [expr {$die_width / $columns}]
set tile_height [expr {$die_height / $rows}]
set tiles [dict create]
foreach item $items {
    set key [list [expr {min(int([lindex $item 1] / $tile_width), $columns - 1)}] \
        [expr {min(int([lindex $item 2] / $tile_height), $rows - 1)}]]
    dict lappend tiles $key $item
}
set found {}
dict for {key members} $tiles {
    lassign $key column row
    set found [concat $found [spare_tile [expr {$column * $tile_width}] [expr {$row * $tile_height}] \
        [expr {($column + 1) * $tile_width}] [expr {($row + 1) * $tile_height}] $members]]
}

# Drop small clusters whose cells another cluster reaches
set clusters {}
set found [lsort -integer -decreasing -index 2 $found]
for {set i 0} {$i < [llength $found]} {incr i} {
    set cluster [lindex $found $i]
    if {[lindex $cluster 2] < $spare_small_group} {
        set covered 1
        foreach item [lindex $cluster 4] {
            set near 0
            foreach other $clusters {
                if {hypot([lindex $item 1] - [lindex $other 0], [lindex $item 2] - [lindex $other 1]) <= $spare_radius} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                set covered 0
                break
            }
        }
        if {$covered} {
            continue
        }
    }
    lappend clusters [lrange $cluster 0 3]
}

# Add clusters where the clear core is out of reach
# The clock tree places leaf buffers in channels between the memories that held no cell at placement. In
# the first route one stood in the middle of the channel between the two north-west luma memories, 32 um
# from the clusters at its ends. Every clear point farther than the gap limit from every anchor is
# therefore covered, worst first, by a cluster at the mean of the uncovered points within the radius.
set spare_gap_limit 24.0
set spare_gap_step 2.0
set gaps {}
for {set y [expr {$spare_gap_step / 2}]} {$y < $die_height} {set y [expr {$y + $spare_gap_step}]} {
    for {set x [expr {$spare_gap_step / 2}]} {$x < $die_width} {set x [expr {$x + $spare_gap_step}]} {
        if {![spare_clear $x $y]} {
            continue
        }
        set nearest 1e9
        foreach cluster $clusters {
            set nearest [expr {min($nearest, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
        }
        if {$nearest > $spare_gap_limit} {
            lappend gaps [list $x $y $nearest]
        }
    }
}
while {[llength $gaps]} {
    lassign [lindex [lsort -real -decreasing -index 2 $gaps] 0] worst_x worst_y distance
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach gap $gaps {
        if {hypot([lindex $gap 0] - $worst_x, [lindex $gap 1] - $worst_y) <= $spare_radius} {
            set sum_x [expr {$sum_x + [lindex $gap 0]}]
            set sum_y [expr {$sum_y + [lindex $gap 1]}]
            incr count
        }
    }
    set anchor_x [expr {$sum_x / $count}]
    set anchor_y [expr {$sum_y / $count}]
    if {![spare_clear $anchor_x $anchor_y]} {
        lassign [list $worst_x $worst_y] anchor_x anchor_y
    }
    puts [format "spare cells: gap cluster at (%.1f, %.1f), %.1f um from the nearest anchor" $anchor_x $anchor_y $distance]
    lappend clusters [list $anchor_x $anchor_y 0 0.0]
    set gaps [lmap gap $gaps {
        if {hypot([lindex $gap 0] - $anchor_x, [lindex $gap 1] - $anchor_y) <= $spare_gap_limit} continue
        set gap
    }]
}

# Order the clusters by row and column
set clusters [lsort -real -index 0 [lsort -real -index 1 $clusters]]
set farthest [tcl::mathfunc::max {*}[lmap cluster $clusters {lindex $cluster 3}]]
puts [format "spare cells: %d clusters, farthest cell %.1f um from its anchor" [llength $clusters] $farthest]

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
foreach cluster $clusters {
    lassign $cluster anchor_x anchor_y
    set tag [format "spare_%02d" $index]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${tag}_tie]
    set tie_net [odb::dbNet_create $block ${tag}_tie_low]
    [$tie findITerm L] connect $tie_net
    lappend spare_cells $tie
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
    }
    foreach cell $members {
        puts $plan_file [format "%s %.3f %.3f %s %s" $tag $anchor_x $anchor_y [$cell getName] [[$cell getMaster] getName]]
    }
    set spare_cells [concat $spare_cells [lrange $members 1 end]]
    incr index
}
close $plan_file
global_connect

# Keep repair, resizing and buffering off the spare gates and their tie nets
# The flops stay free, because the tree builder stops on a sink that it may not touch. Nothing drives
# or loads them but the tie cell and the clock, so no repair reaches them.
set gates [lmap cell $spare_cells {
    if {[[$cell getMaster] isSequential]} continue
    $cell getName
}]
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]
puts [format "spare cells: %d cells, %.1f um2 in %d clusters" [llength $spare_cells] $spare_area [llength $clusters]]
