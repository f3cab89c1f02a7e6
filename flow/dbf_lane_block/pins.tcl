# Lane block pins

source flow/dbf_lane_block/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $unit}]
set die_height [expr {[$die yMax] / $unit}]

# List the east pins from south to north
# The netlist flattens the packed buses, so taps[T][B] is taps[10T+B]. Each window row's taps stand together, rows from the south (row 8) to the north (row 0), with the
# centre row in the middle and the clock beside the centre ports.
proc tap_bits {taps} {
    set names {}
    foreach tap $taps {
        for {set bit 0} {$bit < 10} {incr bit} {
            lappend names "taps\[[expr {10 * $tap + $bit}]\]"
        }
    }
    return $names
}
set east {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend east "result\[$bit\]"
}
foreach row {8 7 6 5} {
    set first [expr {6 + 3 * $row}]
    lappend east {*}[tap_bits [list $first [expr {$first + 1}] [expr {$first + 2}]]]
}
lappend east {*}[tap_bits {0 1 2 3 4}]
for {set copy 0} {$copy < 3} {incr copy} {
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend east "centre_copies\[[expr {10 * $copy + $bit}]\]"
    }
}
lappend east core_clk
lappend east {*}[tap_bits {5 6 7 8}]
foreach row {3 2 1 0} {
    set first [expr {9 + 3 * $row}]
    lappend east {*}[tap_bits [list $first [expr {$first + 1}] [expr {$first + 2}]]]
}
for {set entry 0} {$entry < 16} {incr entry} {
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend east "centre_table\[[expr {4 * $entry + $bit}]\]"
    }
}

# Place them on M4 every second track, centred on the edge
set pitch 0.096
set track 0.048
set offset 0.012
set first [expr {($die_height - ([llength $east] - 1) * $pitch) / 2}]
set first [expr {$offset + $track * round(($first - $offset) / $track)}]
set y $first
foreach name $east {
    if {[$block findBTerm $name] eq "NULL"} {
        error "no port $name"
    }
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
puts [format "%d pins on the east edge from %.3f to %.3f um" [llength $east] $first [expr {$y - $pitch}]]

# Place the scan pins on the south edge on M5, between the supply straps
# The M5 straps stand in pairs every 5.4 um from 0.3 um, so each pin sits at the middle of a gap.
foreach {name gap} {scan_in[0] 0 scan_out[0] 4 scan_in[1] 5 scan_en 7 scan_out[1] 9} {
    set x [expr {0.012 + 0.048 * round((2.7 + 5.4 * $gap - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# Check that every port has a pin
set missing 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        puts "no pin for [$bterm getName]"
        incr missing
    }
}
if {$missing} {
    error "$missing ports without a pin"
}
write_db $build/2_pins.odb
