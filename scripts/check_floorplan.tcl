# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
source scripts/spare_use.tcl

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

# Targets of the floorplan
set aspect_target 2.0
set utilization_target 63.0
set utilization_tolerance 5.0
set channel 14.0
set halo 1.0
set corner_reach 20.0
set chain_count 16
set top_signal_layer 7

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
result [near [expr {$die_width / $die_height}] $aspect_target 0.01] \
    [format "outline %.2f x %.2f um, aspect %.3f (target %.1f)" $die_width $die_height [expr {$die_width / $die_height}] $aspect_target]

# Sort instances into memories and standard cells
set memories {}
set cells {}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend memories $inst
        set memory_area [expr {$memory_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the utilization of the core by cells, taps and memories
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f %% (%.0f um2 cells, %.0f um2 memories; target %.0f %% within %.0f)" \
        $utilization $cell_area $memory_area $utilization_target $utilization_tolerance]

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
    set box [$inst getBBox]
    set x [microns [$box xMin]]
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
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    if {![near [microns [$box yMin]] 0] && ![near [microns [$box yMax]] $die_height]} {
        lappend off_edge [$inst getName]
    }
}
result [expr {[llength $bad_orient] == 0}] "memory orientations R0 and MY in the line buffer, R0, MY, MX or R180 elsewhere $bad_orient"
result [expr {[llength $off_edge] == 0}] "line buffer memories flush with the north or south edge $off_edge"

# Each MY memory faces an R0 memory across the channel at the same height
set unpaired {}
foreach inst [concat $luma $chroma] {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set found 0
    foreach other [concat $luma $chroma] {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
                && [near [microns [expr {[$other_box xMin] - [$box xMax]}]] $channel]} {
            set found 1
        }
    }
    if {!$found} {
        lappend unpaired [$inst getName]
    }
}
set pairs [expr {([llength $luma] + [llength $chroma]) / 2}]
result [expr {[llength $unpaired] == 0}] "$pairs mirrored pairs face a $channel um channel $unpaired"

# The dither memory sits at the north edge between the luma and chroma fields
set field_west 0
set field_east $die_width
foreach inst $luma {
    set field_west [expr {max($field_west, [microns [[$inst getBBox] xMax]])}]
}
foreach inst $chroma {
    set field_east [expr {min($field_east, [microns [[$inst getBBox] xMin]])}]
}
set dither_ok 0
if {[llength $dither] == 1} {
    set box [[lindex $dither 0] getBBox]
    set dither_ok [expr {[near [microns [$box yMax]] $die_height] && [microns [$box xMin]] >= $field_west
        && [microns [$box xMax]] <= $field_east}]
}
result $dither_ok [format "dither memory at the north edge of the central region (%.1f to %.1f um)" $field_west $field_east]

# Check keep-outs around the memories
set memory_boxes {}
foreach inst $memories {
    set box [$inst getBBox]
    lappend memory_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach memory $memory_boxes {
        lassign $memory mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
            incr intruders
            break
        }
    }
}
result [expr {$intruders == 0}] "no cell within the $halo um halo of a memory ($intruders found)"

# Find the band between the memory rows
set band_bottom 0
set band_top $die_height
foreach memory $memory_boxes {
    lassign $memory mx0 my0 mx1 my1
    if {[near $my0 0]} {
        set band_bottom [expr {max($band_bottom, $my1)}]
    } elseif {$my0 < $band_top} {
        set band_top $my0
    }
}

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

# Check signal wires and the flow's routing layers
# A via counts on its upper layer. A net of two or more pins without a wire is unrouted.
set high_wires 0
set routed 0
set unrouted {}
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    incr routed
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
set setup_text [read [open flow/dbf_top/setup.tcl]]
set layers_ok [expr {[regexp {set signal_layers M\d-M(\d)} $setup_text -> signal_top]
    && [regexp {set clock_layers M\d-M(\d)} $setup_text -> clock_top]
    && $signal_top <= $top_signal_layer && $clock_top <= $top_signal_layer}]
result [expr {$layers_ok && $high_wires == 0}] "signal routing on M7 and below (flow settings, $high_wires wires above)"

# Require the routing on a routed layout, so that the layer check above has wires to judge
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    result [expr {$routed > 0 && [llength $unrouted] == 0}] \
        "every signal net routed ($routed routed, [llength $unrouted] unrouted [lrange $unrouted 0 4])"
} else {
    puts "note: $routed signal nets carry wires on this layout"
}

# Return the scan inputs and scan outputs that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Trace the chains from scan_in to scan_out
# A spare flop that a change has taken is a design flop and must be on a chain. The others must stay off.
set scan_flops 0
set plain_flops 0
set spare_flops {}
set used_spares 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
        lappend spare_flops [$inst getName]
    } elseif {[string match SDFH* [$master getName]]} {
        incr scan_flops
        if {[string match spare_* [$inst getName]]} {
            incr used_spares
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr plain_flops
    }
}
set visited [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set net [$port getNet]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain forks or stops after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $visited [$inst getName]]} {
            lappend broken "chain $chain meets [$inst getName] again"
            break
        }
        dict set visited [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {[llength $broken] == 0}] "$chain_count chains run from scan_in to scan_out [join $broken {, }]"
result [expr {$longest - $shortest <= 1}] "chains balanced within one flop ($shortest to $longest)"
set chained_spares {}
foreach name $spare_flops {
    if {[dict exists $visited $name]} {
        lappend chained_spares $name
    }
}
result [expr {[dict size $visited] == $scan_flops && $plain_flops == 0}] \
    "every flop on a chain ([dict size $visited] of $scan_flops scan flops with $used_spares spare flops in use, $plain_flops plain flops)"
result [expr {[llength $chained_spares] == 0}] \
    "[llength $spare_flops] unused spare flops off the chains [join $chained_spares {, }]"

# Check that scan_en reaches every scan enable, not inverted
set enables 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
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
result [expr {$enables == $scan_flops}] "scan_en reaches $enables of $scan_flops scan enables through buffers"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
