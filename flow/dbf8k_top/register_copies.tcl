# Register copies and clock gate places

source flow/dbf8k_top/setup.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Let the copies join the scan enable net
unset_dont_touch [get_nets scan_en]

# Leave one reader of each register for its scan link, which is stitched later
set limit 31

# Return the register behind a net, through buffers and inverters, with the inversion on the way
proc register_behind {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $driver $inverted]
        }
        if {![regexp {^(BUF|INV)x} $master -> kind]} {
            return {}
        }
        set inverted [expr {$kind eq "BUF" ? $inverted : !$inverted}]
        set net [[$driver findITerm A] getNet]
    }
}

# Return the centre of some pins in database units
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Return a point 1.5 um outside the block edge that holds a pin, for a cell of the given width
proc beside_pin {iterm width} {
    global unit
    set inst [$iterm getInst]
    set outline [$inst getBBox]
    set box [$iterm getBBox]
    set gap [expr {round(1.5 * $unit)}]
    if {[$box xMax] >= [$outline xMax]} {
        set x [expr {[$outline xMax] + $gap}]
    } elseif {[$box xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - $gap - $width}]
    } else {
        set x [$box xMin]
    }
    list $x [$box yMin]
}

# Collect the registers by their source, and remove the copies that nothing reads
# Synthesis names a copy NAME_copyN after its source, and new copies take numbers above every number
# that synthesis used.
set flops {}
set last_number [dict create]
set removed 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    regexp {^(.*?)(_copy([0-9]+))?(\$_\w+)?$} [$inst getName] -> stem tail number suffix
    if {$number ne ""} {
        set previous [expr {[dict exists $last_number $stem$suffix] ? [dict get $last_number $stem$suffix] : 0}]
        dict set last_number $stem$suffix [expr {max($previous, $number)}]
        set out [[$inst findITerm QN] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            continue
        }
    }
    lappend flops $inst
}
puts "removed $removed copies that nothing reads"

# Make a copy of a register beside its source, returning the copy
proc copy_register {inst} {
    global block last_number
    regexp {^(.*?)(_copy([0-9]+))?(\$_\w+)?$} [$inst getName] -> stem tail number suffix
    set next [expr {([dict exists $last_number $stem$suffix] ? [dict get $last_number $stem$suffix] : 0) + 1}]
    set copy [odb::dbInst_create $block [$inst getMaster] ${stem}_copy$next$suffix]
    foreach pin {D CLK SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    dict set last_number $stem$suffix $next
    return $copy
}

# Drive some loads from a register, through an inverter of their own where they read the complement
proc drive_loads {owner loads} {
    global block db
    set out [[$owner findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block [$owner getName]_q]
        [$owner findITerm QN] connect $out
    }
    set inverted {}
    foreach load $loads {
        lassign $load iterm invert
        $iterm disconnect
        if {$invert} {
            lappend inverted $iterm
        } else {
            $iterm connect $out
        }
    }
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] [$owner getName]_inverter]
        set inverter_net [odb::dbNet_create $block [$owner getName]_inverted]
        [$inverter findITerm A] connect $out
        [$inverter findITerm Y] connect $inverter_net
        foreach iterm $inverted {
            $iterm connect $inverter_net
        }
        $inverter setLocation {*}[centre_of $inverted]
        $inverter setPlacementStatus PLACED
    }
}

# Place each centre copy register beside its lane block's pin
# The RTL gives each centre copy port of every lane block a register of its own, a copy of the window's
# centre register (luma_copy_store and chroma_copy_store in the window), which keeps the centre register's
# 34 sinks off one net through the block's edge. Each is found by its name and its pin, and placed 1.5 um
# outside the block edge at that pin.
set centre_copies 0
foreach lane [concat [lane_blocks luma] [lane_blocks chroma]] {
    for {set bit 0} {$bit < 10} {incr bit} {
        set centre_pin [$lane findITerm "taps\[[expr {40 + $bit}]\]"]
        set centre_source [lindex [register_behind [$centre_pin getNet]] 0]
        for {set port 0} {$port < 3} {incr port} {
            set pin [$lane findITerm "centre_copies\[[expr {10 * $port + $bit}]\]"]
            set found [register_behind [$pin getNet]]
            if {![llength $found]} {
                error "[$lane getName] centre_copies\[$port\]\[$bit\]: no register drives it"
            }
            set copy [lindex $found 0]
            if {![string match *_copy_store* [$copy getName]] || $copy eq $centre_source} {
                error "[$lane getName] centre_copies\[$port\]\[$bit\]: driven by [$copy getName], not a centre copy register"
            }
            $copy setLocation {*}[beside_pin $pin [[$copy getMaster] getWidth]]
            $copy setPlacementStatus PLACED
            incr centre_copies
        }
    }
}
if {$centre_copies != 180} {
    error "placed $centre_copies centre copy registers, not 180"
}
puts "placed $centre_copies centre copy registers beside their pins"

# Share the readers of each wide register among itself and copies of its source
# The reset pipeline is left alone, because it is cloned by design and is not part of the filter path.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set shared 0
set added 0
foreach inst $flops {
    set name [$inst getName]
    if {[string match u_reset.* $name]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set passed {}
    set loads [loads_behind $net 0 passed]
    set total 0
    foreach load $loads {
        incr total [sinks_at [lindex $load 0]]
    }
    if {$total <= $limit} continue

    # Cut the old fanout tree away
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach cell $passed {
        set out [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        if {$out ne "NULL" && $out ne $net} {
            odb::dbNet_destroy $out
        }
    }

    # Fill groups of loads from west to east, each up to the limit
    set keyed [lmap load $loads {
        lassign [[lindex $load 0] getAvgXY] found x y
        list $x $y {*}$load
    }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set groups {}
    set group {}
    set count 0
    foreach entry $keyed {
        set sinks [sinks_at [lindex $entry 2]]
        if {$count + $sinks > $limit && [llength $group]} {
            lappend groups $group
            set group {}
            set count 0
        }
        lappend group $entry
        incr count $sinks
    }
    lappend groups $group

    # Drive each group from the register or a copy at the group's centre
    set owner $inst
    foreach group $groups {
        if {$owner eq ""} {
            set owner [copy_register $inst]
            $owner setLocation {*}[centre_of [lmap entry $group {lindex $entry 2}]]
            incr added
        }
        drive_loads $owner [lmap entry $group {lrange $entry 2 3}]
        set owner ""
    }
    incr shared
}
puts "shared the readers of $shared registers among their copies, $added copies added"

# Place each lane clock gate beside its block's clock pin, and each memory gate beside its memory
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        $inst setLocation {*}[beside_pin [lindex $sinks 0] [[$inst getMaster] getWidth]]
        $inst setPlacementStatus PLACED
        incr gates
    }
}
puts "placed $gates clock gates beside the clock pins of their blocks and memories"

global_connect
set_dont_touch [get_nets scan_en]
write_db $build/6_register_copies.odb
