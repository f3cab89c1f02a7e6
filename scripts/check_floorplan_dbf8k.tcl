# Floorplan check of the 8K120 top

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

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Print one result line and count failures
proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc microns {value} {
    global unit
    expr {$value / $unit}
}

proc near {a b {tolerance 0.05}} {
    expr {abs($a - $b) <= $tolerance}
}

proc outline {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Targets of the floorplan
set aspect_target 2.0
set outline_width 419.04
set outline_height 209.52
set utilization_target 63.0
set utilization_tolerance 5.0
set channel 14.0
set halo 1.0
set band_channel 10.0
set gate_reach 10.0
set corner_reach 20.0
set top_signal_layer 7
set lane_top_layer 5

# Check the outline, fixed at RTL freeze, and the core that fills it
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($outline_width * $unit)
    && [$die dy] == round($outline_height * $unit)}]
set core_ok [expr {[$core xMin] == [$die xMin] && [$core yMin] == [$die yMin] && [$core dx] == [$die dx] && [$core dy] == [$die dy]}]
result [expr {$outline_ok && $core_ok}] \
    [format "outline %.3f x %.3f um at the origin, core on the die (fixed at %.2f x %.2f um, aspect %.1f)" \
        $die_width $die_height $outline_width $outline_height $aspect_target]

# Sort instances into memories, lane blocks and standard cells
set memories {}
set lanes {}
set cells {}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "dbf_lane_block"} {
        lappend lanes $inst
    } elseif {[$master isBlock]} {
        lappend memories $inst
        set memory_area [expr {$memory_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the utilization of the die by the cells of both levels and the memories
# A lane block counts by the cell area of its timing view, which is that of its own layout.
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
    result 0 "no cell area in $lane_views/dbf_lane_block_ss.lib"
    set lane_area 0.0
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + [llength $lanes] * $lane_area + $memory_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f %% (%.0f um2 top cells, %d lanes of %.0f um2, %.0f um2 memories; target %.0f %% within %.0f)" \
        $utilization $cell_area [llength $lanes] $lane_area $memory_area $utilization_target $utilization_tolerance]

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"

# Check memory orientations, edges and pairs
set luma {}
set chroma {}
set dither {}
foreach inst $memories {
    set master [[$inst getMaster] getName]
    set x [lindex [outline $inst] 0]
    if {$master eq "fakeram_256x64"} {
        lappend dither $inst
    } elseif {$x < $die_width / 2} {
        lappend luma $inst
    } else {
        lappend chroma $inst
    }
}
result [expr {[llength $luma] == 8 && [llength $chroma] == 4 && [llength $dither] == 1}] \
    "memories: [llength $luma] luma in the west half, [llength $chroma] chroma in the east half, [llength $dither] dither"

set bad_orient {}
set off_edge {}
foreach inst $dither {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
foreach inst [concat $luma $chroma] {
    lassign [outline $inst] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    if {![near $y0 0] && ![near $y1 $die_height]} {
        lappend off_edge [$inst getName]
    }
}
result [expr {[llength $bad_orient] == 0}] "memory orientations R0 and MY in the line buffer, R0, MY, MX or R180 elsewhere $bad_orient"
result [expr {[llength $off_edge] == 0}] "line buffer memories flush with the north or south edge $off_edge"

# Each MY memory faces an R0 memory across the channel at the same height
set unpaired {}
foreach inst [concat $luma $chroma] {
    if {[$inst getOrient] ne "MY"} continue
    lassign [outline $inst] x0 y0 x1 y1
    set found 0
    foreach other [concat $luma $chroma] {
        lassign [outline $other] ox0 oy0 ox1 oy1
        if {[$other getOrient] eq "R0" && [near $oy0 $y0] && [near [expr {$ox0 - $x1}] $channel]} {
            set found 1
        }
    }
    if {!$found} {
        lappend unpaired [$inst getName]
    }
}
set pairs [expr {([llength $luma] + [llength $chroma]) / 2}]
result [expr {[llength $unpaired] == 0}] "$pairs mirrored pairs face a $channel um channel $unpaired"

# Find the central region between the memory fields, and the band between the memory rows
set field_west 0
set field_east $die_width
set band_bottom 0
set band_top $die_height
foreach inst $luma {
    set field_west [expr {max($field_west, [lindex [outline $inst] 2])}]
}
foreach inst $chroma {
    set field_east [expr {min($field_east, [lindex [outline $inst] 0])}]
}
foreach inst [concat $luma $chroma] {
    lassign [outline $inst] x0 y0 x1 y1
    if {[near $y0 0]} {
        set band_bottom [expr {max($band_bottom, $y1)}]
    } elseif {$y0 < $band_top} {
        set band_top $y0
    }
}

# The dither memory sits at the north edge of the central region
set dither_ok 0
if {[llength $dither] == 1} {
    lassign [outline [lindex $dither 0]] x0 y0 x1 y1
    set dither_ok [expr {[near $y1 $die_height] && $x0 >= $field_west && $x1 <= $field_east}]
}
result $dither_ok [format "dither memory at the north edge of the central region (%.1f to %.1f um)" $field_west $field_east]

# Check the lane blocks: luma R0 with pins east, chroma MY with pins west, all in the central region
set luma_lanes {}
set chroma_lanes {}
set wrong {}
foreach inst $lanes {
    lassign [outline $inst] x0 y0 x1 y1
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_luma_lane* $name]} {
        lappend luma_lanes $inst
        set expected R0
    } else {
        lappend chroma_lanes $inst
        set expected MY
    }
    if {[$inst getOrient] ne $expected || $x0 < $field_west || $x1 > $field_east} {
        lappend wrong [format "%s %s at %.1f to %.1f um" $name [$inst getOrient] $x0 $x1]
    }
}
result [expr {[llength $luma_lanes] == 4 && [llength $chroma_lanes] == 2 && [llength $wrong] == 0}] \
    "lane blocks: [llength $luma_lanes] luma in R0 and [llength $chroma_lanes] chroma in MY in the central region $wrong"

# Every lane block origin lies on the 2.16 um grid of rows and M4 tracks in y and on the sites in x,
# and its M4 and M5 pins on the top's tracks of those layers
set row_grid 2.16
set site_width 0.054
set track_grids {}
foreach {layer_name axis} {M4 y M5 x} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    lappend track_grids $layer $axis [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}
set off_grid {}
foreach inst $lanes {
    lassign [outline $inst] x0 y0
    set ok [expr {[near [expr {$y0 / $row_grid}] [expr {round($y0 / $row_grid)}] 1e-6]
        && [near [expr {$x0 / $site_width}] [expr {round($x0 / $site_width)}] 1e-6]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        if {$mpin eq ""} continue
        set pin_layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        foreach {layer axis first pitch} $track_grids {
            if {$pin_layer ne $layer} continue
            set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            if {($centre - $first) % $pitch} {
                set ok 0
            }
        }
    }
    if {!$ok} {
        lappend off_grid [format "%s at (%.3f, %.3f)" [string map {\\ {}} [$inst getName]] $x0 $y0]
    }
}
result [expr {[llength $off_grid] == 0}] \
    "lane block origins on the $row_grid um grid in y and the $site_width um sites in x, pins on the M4 and M5 tracks $off_grid"

# The luma blocks face the chroma blocks across the window region
set luma_east 0
set chroma_west $die_width
foreach inst $luma_lanes {
    set luma_east [expr {max($luma_east, [lindex [outline $inst] 2])}]
}
foreach inst $chroma_lanes {
    set chroma_west [expr {min($chroma_west, [lindex [outline $inst] 0])}]
}
result [expr {$chroma_west - $luma_east >= 20.0}] \
    [format "window region between the lane columns %.1f to %.1f um (%.1f um wide)" $luma_east $chroma_west [expr {$chroma_west - $luma_east}]]

# Every pin of a block faces the window region
set facing 0
set away {}
foreach inst $lanes {
    lassign [outline $inst] x0 y0 x1 y1
    set toward [expr {[string match *luma* [$inst getName]] ? $x1 : $x0}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set name [[$iterm getMTerm] getName]
        if {[string match scan_* $name]} continue
        set box [$iterm getBBox]
        if {[near [microns [$box xMin]] $toward 0.2] || [near [microns [$box xMax]] $toward 0.2]} {
            incr facing
        } else {
            lappend away "[$inst getName]/$name"
        }
    }
}
result [expr {[llength $away] == 0 && $facing > 0}] "$facing lane signal pins face the window region [lrange $away 0 4]"

# The channel between lane blocks stacked in the band stays open for the band's routes
set narrowest $die_height
foreach inst $lanes {
    lassign [outline $inst] x0 y0 x1 y1
    if {$y0 < $band_top && $y1 > $band_bottom} {
        set gap [expr {$y1 < $die_height / 2 ? $band_top - $y1 : $y0 - $band_bottom}]
        foreach other $lanes {
            lassign [outline $other] ox0 oy0 ox1 oy1
            if {$other ne $inst && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $band_top && $oy1 > $band_bottom} {
                set gap [expr {min($gap, $y1 < $oy0 ? $oy0 - $y1 : $y0 - $oy1)}]
            }
        }
        set narrowest [expr {min($narrowest, $gap)}]
    }
}
result [expr {$narrowest >= $band_channel}] \
    [format "band %.1f to %.1f um open at least %.1f um high past the lane blocks (%.1f um)" $band_bottom $band_top $band_channel $narrowest]

# Check keep-outs around the memories and blocks
set boxes [lmap inst [concat $memories $lanes] {outline $inst}]
set intruders 0
foreach inst $cells {
    lassign [outline $inst] x0 y0 x1 y1
    foreach keep $boxes {
        lassign $keep mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
            incr intruders
            break
        }
    }
}
result [expr {$intruders == 0}] "no cell within the $halo um halo of a memory or lane block ($intruders found)"

# Each lane clock gate stands beside its block's clock pin
set far {}
foreach inst $lanes {
    set pin [$inst findITerm core_clk]
    set net [$pin getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    set box [$pin getBBox]
    if {$gate eq ""} {
        lappend far "[$inst getName] has no gate"
        continue
    }
    lassign [outline $gate] gx0 gy0 gx1 gy1
    set distance [expr {abs(($gx0 + $gx1) / 2 - [microns [$box xMin]]) + abs(($gy0 + $gy1) / 2 - [microns [$box yMin]])}]
    if {$distance > $gate_reach} {
        lappend far [format "%s %.1f um" [$gate getName] $distance]
    }
}
result [expr {[llength $far] == 0}] "lane clock gates within $gate_reach um of their blocks' clock pins $far"

# Check pin sides and layers
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set level [string range $layer 1 end]
    if {[regexp {^(s_axis_|scan_in)} $name]} {
        set ok [expr {$x < 0.5 && $y > $band_bottom && $y < $band_top}]
    } elseif {[regexp {^(m_axis_|scan_out)} $name]} {
        set ok [expr {$x > $die_width - 0.5 && $y > $band_bottom && $y < $band_top}]
    } elseif {$name in {core_clk core_rst_n scan_en}} {
        set ok [expr {hypot($x, $y) <= $corner_reach && $level >= 5}]
    } else {
        set ok 0
    }
    if {$level > $top_signal_layer} {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced [format "%s at (%.2f, %.2f) on %s" $name $x $y $layer]
    }
}
result [expr {[llength $misplaced] == 0}] [format "pins: streams and scan in the band (%.1f to %.1f um) on their edges, clock, reset and scan enable at the south-west corner on M5 or above %s" \
    $band_bottom $band_top [join [lrange $misplaced 0 4] ", "]]

# Check the routing layers: the flow's settings, signal wires, and the lane block's own layers
# The top crosses the blocks on M6 and M7, so the block may use nothing above M5.
set high_wires 0
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $segments} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {[regexp {^M(\d+)$} [$layer getName] -> level] && $level > $top_signal_layer} {
            incr high_wires
        }
    }
}
set setup_file [open flow/dbf8k_top/setup.tcl]
set setup_text [read $setup_file]
close $setup_file
set layers_ok [expr {[regexp {set signal_layers M\d-M(\d)} $setup_text -> signal_top]
    && [regexp {set clock_layers M\d-M(\d)} $setup_text -> clock_top]
    && $signal_top <= $top_signal_layer && $clock_top <= $top_signal_layer}]
result [expr {$layers_ok && $high_wires == 0}] "signal routing on M7 and below (flow settings, $high_wires wires above)"

set lane_master [[ord::get_db] findMaster dbf_lane_block]
set lane_high {}
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[regexp {^M(\d+)$} [[$box getTechLayer] getName] -> level] && $level > $lane_top_layer} {
                lappend lane_high [$mterm getName]
            }
        }
    }
}
foreach box [$lane_master getObstructions] {
    if {[regexp {^M(\d+)$} [[$box getTechLayer] getName] -> level] && $level > $lane_top_layer} {
        lappend lane_high obstruction
    }
}
result [expr {[llength $lane_high] == 0}] "lane block pins and obstructions on M$lane_top_layer and below [lsort -unique $lane_high]"

# No M5 shape of the top's grid may cross a block, whose M5 straps it would short
set crossings 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            foreach inst $lanes {
                set keep [$inst getBBox]
                if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
                    incr crossings
                }
            }
        }
    }
}
result [expr {$crossings == 0}] "no M5 grid shape over a lane block ($crossings found)"

# Check the scan swap: every flop of the top is a scan flop, and scan_en reaches every scan enable
# The spare flops of the pool have their scan enable tied low with their other inputs, until a change
# takes one.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr plain_flops
    }
}
set enables 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted
                && ![string match spare_* [$inst getName]]} {
            incr enables
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
}
result [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "every flop of the top is a scan flop ($scan_flops scan flops and $spare_flops spare flops, $plain_flops plain flops)"
result [expr {$enables == $scan_flops}] "scan_en reaches $enables of $scan_flops scan enables through buffers"

# Check the chains: 16 from scan_in to scan_out, each lane segment counted by its flops, within one flop
# Each step searches the buffers and inverters behind a net for the one scan input, lane scan input or
# scan output that it feeds, since a flop output also feeds logic through them.
source flow/dbf8k_top/lane_chains.tcl
set segment_lengths [lane_chain_lengths $lane_views/dbf_lane_block.v]
set chain_count 16
set lengths {}
set broken {}
set chained 0
set chained_segments 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set done 0
    while {!$done} {
        set next {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending found]
            if {$found eq "NULL"} continue
            foreach bterm [$found getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    lappend next [list end ""]
                }
            }
            foreach iterm [$found getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend next [list flop [[$inst findITerm QN] getNet]]
                } elseif {$master eq "dbf_lane_block" && [regexp {^scan_in\[([01])\]$} $pin -> segment]} {
                    lappend next [list segment [[$inst findITerm "scan_out\[$segment\]"] getNet] [lindex $segment_lengths $segment]]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $next] != 1 || $count > 100000} {
            lappend broken "scan_in\[$chain\] after $count flops"
            break
        }
        lassign [lindex $next 0] kind net weight
        if {$kind eq "flop"} {
            incr count
            incr chained
        } elseif {$kind eq "segment"} {
            incr count $weight
            incr chained_segments
        } else {
            set done 1
        }
    }
    lappend lengths $count
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[llength $broken] == 0 && $spread <= 1 && $chained == $scan_flops && $chained_segments == 2 * [llength $lanes]}] \
    [format "%d chains of %d to %d flops, %d top flops of %d and %d lane segments of %s flops on them %s" \
        $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $chained $scan_flops \
        $chained_segments [join $segment_lengths " and "] $broken]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
