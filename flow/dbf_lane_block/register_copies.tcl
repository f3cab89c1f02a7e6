# Lane block register copies

source flow/dbf_lane_block/setup.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set db [ord::get_db]

# Let the copies join the scan enable net
unset_dont_touch [get_nets scan_en]

# Leave one reader of each register for its scan link, which is stitched next
set limit 31

# Return the loads behind a net, through buffers and inverters, as pairs of pin and inversion
# The buffers and inverters passed on the way are appended to the list named by passed.
proc loads_behind {net inverted passed} {
    upvar $passed cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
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

# Collect the registers, and remove the synthesis copies that nothing reads
# Synthesis names a copy NAME_copyN after its source. New copies take numbers above every number that
# synthesis used, so that no copy pairs by name with an unread one of the synthesized netlist.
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

# Split the readers of each wide register among itself and new copies
set split 0
set added 0
foreach inst $flops {
    set name [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set passed {}
    set loads [loads_behind $net 0 passed]
    if {[llength $loads] <= $limit} continue

    # Add copies until each register has few enough readers
    regexp {^(.*?)(_copy([0-9]+))?(\$_\w+)?$} $name -> stem tail number suffix
    set owners [list $inst]
    set needed [expr {([llength $loads] + $limit - 1) / $limit}]
    set next [expr {([dict exists $last_number $stem$suffix] ? [dict get $last_number $stem$suffix] : 0) + 1}]
    while {[llength $owners] < $needed} {
        set copy [odb::dbInst_create $block [$inst getMaster] ${stem}_copy$next$suffix]
        foreach pin {D CLK SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend owners $copy
        dict set last_number $stem$suffix $next
        incr next
        incr added
    }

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

    # Give each register a band of loads, sorted west to east
    set keyed [lmap load $loads {
        lassign [[lindex $load 0] getAvgXY] found x y
        list $x $y {*}$load
    }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set size [expr {([llength $keyed] + [llength $owners] - 1) / [llength $owners]}]
    set start 0
    foreach owner $owners {
        set group [lrange $keyed $start [expr {$start + $size - 1}]]
        incr start $size
        if {![llength $group]} continue
        set out [[$owner findITerm QN] getNet]
        if {$out eq "NULL"} {
            set out [odb::dbNet_create $block [$owner getName]_q]
            [$owner findITerm QN] connect $out
        }
        set inverted {}
        foreach entry $group {
            lassign $entry x y iterm invert
            if {$invert} {
                lappend inverted $iterm
            } else {
                $iterm connect $out
            }
        }

        # Drive the inverted loads from an inverter of their own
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
        lassign [centre_of [lmap entry $group {lindex $entry 2}]] x y
        if {$owner ne $inst} {
            $owner setLocation $x $y
        }
    }
    incr split
}
puts "split the readers of $split registers among their copies, $added copies added"

# List every copy with its source, those of synthesis that are still read and those made here
set copies {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
            && [regexp {^(.*?)_copy[0-9]+(\$_\w+)?$} [string map {\\ {}} [$inst getName]] -> stem suffix]} {
        lappend copies "[string map {\\ {}} [$inst getName]],$stem$suffix"
    }
}
set file [open $build/register_copies.csv w]
puts $file "copy,source"
puts $file [join [lsort -dictionary $copies] \n]
close $file
puts "listed [llength $copies] register copies in $build/register_copies.csv"

# Check the readers of every register
set worst 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set passed {}
    set count [llength [loads_behind $net 0 passed]]
    if {$count > $worst} {
        set worst $count
        set widest [$inst getName]
    }
}
puts "widest register: $widest with $worst readers"
if {$worst > $limit} {
    error "$widest has $worst readers, more than $limit"
}

global_connect
set_dont_touch [get_nets scan_en]
write_db $build/6_register_copies.odb
