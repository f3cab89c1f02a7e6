# Lane block abstract

# Write the abstract with the supply straps as pins and every layer up to M5 blocked
# The bloated abstract also blocks the implant layers and gives the supplies their M1 and M2 rails.
# The rails and implants are dropped, so the supply pins are the M5 straps alone, clipped to the die,
# where the top's M6 straps join them.
proc write_lane_abstract {lef} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set raw_lef $lef.raw
    write_abstract_lef -bloat_occupied_layers $raw_lef

    # Collect the M5 straps
    set straps [dict create]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set rect [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
                dict lappend straps $name [lmap value $rect {format %.3f [expr {double($value) / $units}]}]
            }
        }
        if {![dict exists $straps $name]} {
            error "no M5 straps on $name"
        }
    }
    set die_rect [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
        [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

    # Rewrite the supply pins and the obstructions
    set channel [open $raw_lef]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set section ""
    foreach line $lines {
        if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
            set section supply
            lappend output $line "    DIRECTION INOUT ;" "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT" \
                "      LAYER M5 ;"
            foreach rect [dict get $straps $net] {
                lappend output "        RECT  $rect ;"
            }
            lappend output "    END"
            continue
        }
        if {$section eq "supply"} {
            if {[regexp {^  END (VDD|VSS)$} $line]} {
                lappend output $line
                set section ""
            }
            continue
        }
        if {$line eq "  OBS"} {
            set section obstruction
            lappend output $line
            foreach layer {M1 M2 M3 M4 M5} {
                lappend output "    LAYER $layer ;" "     RECT  $die_rect ;"
            }
            continue
        }
        if {$section eq "obstruction"} {
            if {$line eq "  END"} {
                lappend output $line
                set section ""
            }
            continue
        }
        lappend output $line
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $output \n]
    close $channel
    file delete $raw_lef

    # Check the layers of the abstract
    foreach line $output {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer ni {M1 M2 M3 M4 M5}} {
            error "abstract has a shape on $layer"
        }
    }
    puts "views: wrote $lef"
}
