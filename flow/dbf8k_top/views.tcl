# Hand-off views of the 8K120 top

# One corner is loaded in each session, because with several loaded the model of the fast corner
# takes the clock-to-output times of the slow one.
set ::clock_tree_built 1
source flow/dbf8k_top/setup.tcl
source scripts/spare_use.tcl
set corner [lindex $corners 0]
set layout $::env(LAYOUT)
set views $::env(VIEWS)
file mkdir $views

# Read the final layout and the sign-off parasitics of this corner
puts "views: reading $layout.odb and the lane view of $lane_views at $corner"
read_db $layout.odb
read_spef $::env(PARASITICS)/[string toupper $corner].spef

# Read constraints that leave the port drivers out
# The model would otherwise count the clock port's driving cell into every arc.
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
report_clock_arrival

# Write the timing model
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib"
if {$corner ne "ss"} {
    exit 0
}

# Write the abstract with every layer in use blocked
set raw_lef $views/$top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Collect the supply straps on M8 and M9, where the chip grid joins the top
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps [dict create]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $units}]
            }]
            dict lappend straps $name [list [[$box getTechLayer] getName] $rect]
        }
    }
    if {![dict exists $straps $name]} {
        puts "views: no M8 or M9 straps on $name"
        exit 1
    }
}

# Rewrite the supply pins as those straps and keep the blockages on M1 to M7 only
# The bloated abstract blocks M8 and M9 whole and the implant layers too, which would keep the
# chip grid off the top. The lane blocks lie under the M1 to M7 blockage with the rest.
set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set channel [open $raw_lef]
set lines [split [read $channel] \n]
close $channel
set output {}
set section ""
foreach line $lines {
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
        set section supply
        lappend output $line "    DIRECTION INOUT ;" "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT"
        foreach layer {M8 M9} {
            lappend output "      LAYER $layer ;"
            foreach strap [dict get $straps $net] {
                if {[lindex $strap 0] eq $layer} {
                    lappend output "        RECT  [lindex $strap 1] ;"
                }
            }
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
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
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
set channel [open $views/$top.lef w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $raw_lef
puts "views: wrote $views/$top.lef"

# Declare the memories as black boxes for the netlist
# The lane block is no black box, because its own netlist comes with the views.
set channel [open $views/${top}_memories.v w]
puts $channel "// Memories of $top, as black boxes"
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "dbf_lane_block"} {
        lappend memories [$master getName]
    }
}
foreach master [lsort -unique $memories] {
    set ports [dict create]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict update ports $name port {
            dict set port direction [string tolower [$mterm getIoType]]
            dict lappend port bits $bit
        }
    }
    puts $channel ""
    puts $channel "(* blackbox *)"
    puts $channel "module $master ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
        set high [tcl::mathfunc::max {*}[dict get $port bits]]
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $channel "  [dict get $port direction] $range$name;"
    }
    puts $channel "endmodule"
}
close $channel
puts "views: wrote $views/${top}_memories.v with [llength [lsort -unique $memories]] memories"

# List every spare of the plan with its cell, centre, cluster and use
set plan_file $::env(SPARE_PLAN)
set channel [open $plan_file]
set plan [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*]
close $channel
set listing {}
foreach entry $plan {
    lassign $entry cluster anchor_x anchor_y name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "views: spare $name of $plan_file is not in the layout"
        exit 1
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set use [expr {$name eq "${cluster}_tie" ? "tie" : ([spare_in_use $inst] ? "used" : "unused")}]
    lappend listing [format "%-26s %-22s %8.3f %8.3f  %-9s %s" $name [[$inst getMaster] getName] $x $y $cluster $use]
}
set channel [open $views/${top}_spares.txt w]
puts $channel "# spare cells of $top: name, cell, centre x and y in um, cluster, use (used, unused or tie)"
puts $channel [join $listing \n]
close $channel
puts "views: wrote $views/${top}_spares.txt with [llength $listing] spares"
