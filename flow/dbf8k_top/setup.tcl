# Libraries, corners and parasitics of the 8K120 top

set top dbf8k_top
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc constraints/${top}_$mode.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Read timing views at the slow, fast and typical corners
# The SRAM views exist at the typical corner only, so every corner takes them, with the wider derate of the SDC.
# The lane block takes its view of the same corner, or its slow view where it has none.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff tt}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    set lane_lib $lane_views/dbf_lane_block_$corner.lib
    if {![file exists $lane_lib]} {
        puts "lane block: no $corner view, the slow view stands in"
        set lane_lib $lane_views/dbf_lane_block_ss.lib
    }
    read_liberty -corner $corner $lane_lib
}

# Read layout views
proc read_layout_views {} {
    global platform lane_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $lane_views/dbf_lane_block.lef
}

# Route signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry the chip grid
set signal_layers M2-M7
set clock_layers M4-M7

# Bar weak drives, which crowd the routing, and cells without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# Open the database of an earlier stage with its constraints and wire values
proc open_stage {name} {
    global build sdc platform signal_layers clock_layers
    read_db $build/$name.odb
    read_sdc $sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Find the lane blocks, luma first, each list sorted by name
proc lane_blocks {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "dbf_lane_block" && [string match "u_${kind}_lane*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# Count the sinks behind a pin, inside a lane block too
# A ring tap feeds its stage-6 pixel register and its subtractor, the centre tap its pixel register and
# eight subtractors, a centre copy eight subtractors and a table bit its stage-6 table register.
proc sinks_at {iterm} {
    if {[[[$iterm getInst] getMaster] getName] ne "dbf_lane_block"} {
        return 1
    }
    set name [[$iterm getMTerm] getName]
    if {[regexp {^taps\[([0-9]+)\]$} $name -> bit]} {
        return [expr {$bit / 10 == 4 ? 9 : 2}]
    }
    if {[string match centre_copies* $name]} {
        return 8
    }
    return 1
}

# Return the loads behind a net, through buffers and inverters, as pairs of pin and inversion
# The buffers and inverters passed on the way are appended to the list named by passed.
proc loads_behind {net inverted passed} {
    upvar $passed cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName] -> kind]} {
            lappend cells $inst
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_behind $out [expr {$kind eq "BUF" ? $inverted : !$inverted}] cells]
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# Return the lane block's own clock insertion at a corner, from its timing view
# The view gives the shortest and longest path from its clock pin to its flops against the slew at the
# pin. The mean of the two, at the slew that the top delivers, stands for the block's flops.
proc lane_insertion {corner slew} {
    global lane_views
    set file [open $lane_views/dbf_lane_block_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index]} {
        error "no clock tree path template in the lane view of $corner"
    }
    set index [split $index ,]
    set tables {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text -> values]} {
            error "no ${kind}_clock_tree_path in the lane view of $corner"
        }
        lappend tables [split $values ,]
    }
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 0} {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {incr i} {}
    set share [expr {($slew - [lindex $index $i]) / ([lindex $index $i+1] - [lindex $index $i])}]
    set sum 0.0
    foreach table $tables {
        set sum [expr {$sum + [lindex $table $i] + $share * ([lindex $table $i+1] - [lindex $table $i])}]
    }
    expr {$sum / 2}
}

# Return the clock arrival at a pin, midway between its early and late latency
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    list [expr {($early + $late) / 2}] $late
}

# Return the clock pins of the top's registers and memories and of the lane blocks
proc clock_sinks {} {
    set registers {}
    set memories {}
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "dbf_lane_block"} {
            lappend lanes [get_pins [$inst getName]/core_clk]
        } elseif {[$master isBlock]} {
            lappend memories [get_pins [$inst getName]/clk]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers [get_pins [$inst getName]/CLK]
        }
    }
    list $registers $memories $lanes
}

# Return the output pin of the gate that drives a lane clock pin
proc lane_gate_output {pin} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return $driver
    }
    error "no driver on [get_full_name $pin]"
}

# Report the clock arrival at every register and memory clock pin and at the lane blocks' flops
# A lane block's flops are taken at the arrival at its clock pin plus the block's own insertion. The
# timer reports a pin that has an insertion in its model shifted by that insertion, so the pin's arrival
# is read at the output of its gate, about 1.5 um away.
proc report_clock_arrival {} {
    lassign [clock_sinks] registers memories lanes
    foreach corner $::corners {
        set low 1e9
        set high -1e9
        set late -1e9
        set sum 0.0
        set count 0
        set register_low 1e9
        set register_high -1e9
        foreach pin [concat $registers $memories $lanes] {
            set found [clock_arrival $pin $corner]
            if {$found eq ""} {
                puts "no clock arrival at [get_full_name $pin]"
                continue
            }
            lassign $found arrival latest
            if {$pin in $lanes} {
                set found [clock_arrival [lane_gate_output $pin] $corner]
                if {$found eq ""} {
                    puts "no clock arrival at the gate of [get_full_name $pin]"
                    continue
                }
                lassign $found arrival latest
                set inside [lane_insertion $corner [get_property $pin actual_rise_transition_max]]
                puts [format "clock %s: lane pin %s at %.1f ps, its flops at %.1f ps (block insertion %.1f)" \
                    $corner [get_full_name $pin] $arrival [expr {$arrival + $inside}] $inside]
                set arrival [expr {$arrival + $inside}]
                set latest [expr {$latest + $inside}]
            } elseif {$pin in $memories} {
                puts [format "clock %s: memory %s at %.1f ps" $corner [get_full_name $pin] $arrival]
            } else {
                set sum [expr {$sum + $arrival}]
                incr count
                set register_low [expr {min($register_low, $arrival)}]
                set register_high [expr {max($register_high, $arrival)}]
            }
            if {$arrival < $low} {
                set low $arrival
                set first [get_full_name $pin]
            }
            if {$arrival > $high} {
                set high $arrival
                set last [get_full_name $pin]
            }
            set late [expr {max($late, $latest)}]
        }
        puts [format "clock %s: registers at %.1f ps on average, %.1f to %.1f ps" $corner [expr {$sum / max($count, 1)}] \
            $register_low $register_high]
        puts [format "clock %s: insertion %.1f to %.1f ps (%.1f late), skew %.1f ps, from %s to %s" \
            $corner $low $high $late [expr {$high - $low}] $first $last]
    }
}
