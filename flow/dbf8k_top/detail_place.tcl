# Detailed placement

source flow/dbf8k_top/setup.tcl
open_stage 8_repair

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Insert the spare-cell pool, after placement and repair and ahead of the clock tree
source flow/dbf8k_top/spares.tcl

# Legalize and tidy
detailed_placement
optimize_mirroring

# Repair setup again on the legal placement, then legalize what repair changed
# Legalizing the repaired placement cost about 25 ps at SS on the worst line buffer paths, whose last
# gates drive the long wires to the channel registers between the memories.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 5 -setup_margin 0
detailed_placement
check_placement -verbose

# Hold the spares where they stand
set moved 0.0
set plan [open $build/spare_clusters.txt]
foreach line [lrange [split [string trim [read $plan]] \n] 1 end] {
    lassign $line tag anchor_x anchor_y name
    set cell [$block findInst $name]
    $cell setPlacementStatus FIRM
    set box [$cell getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 / $unit - $anchor_x, ([$box yMin] + [$box yMax]) / 2 / $unit - $anchor_y)}]
    set moved [expr {max($moved, $distance)}]
}
close $plan
puts [format "spare cells: legalized within %.1f um of their anchors" $moved]

# Hold the clock gates beside their blocks and memories
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Count the sinks of every register through the lane blocks' edges and list the copies
# A copy is named after its source with _copyN, by synthesis or by the register copy stage.
set reports $build/reports
file mkdir $reports
set clones [open $build/clones.txt w]
puts $clones [format "%-72s %-72s %5s" copy source sinks]
set copies 0
set over 0
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set net [[$inst findITerm QN] getNet]
    set total 0
    if {$net ne "NULL"} {
        set passed {}
        foreach load [loads_behind $net 0 passed] {
            incr total [sinks_at [lindex $load 0]]
        }
    }
    if {$total > $worst && ![string match u_reset.* $name]} {
        set worst $total
        set worst_name $name
    }
    if {$total > 32 && ![string match u_reset.* $name]} {
        puts "register $name drives $total sinks"
        incr over
    }
    if {[regexp {^(.*?)_copy[0-9]+(\$_\w+)?$} $name -> stem suffix]} {
        puts $clones [format "%-72s %-72s %5d" [string map {\\ {}} $name] [string map {\\ {}} $stem$suffix] $total]
        incr copies
    }
}
close $clones
puts "clone list: $copies copies in $build/clones.txt"
puts "register fanout: at most $worst sinks ($worst_name), $over registers over 32"

# Count logic cells by threshold voltage, without taps
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "cells %-2s %6d  %4.1f %%" $vt $count [expr {100.0 * $count / $total}]]
}

write_db $build/9_detail_place.odb
write_def $build/9_detail_place.def
write_verilog $build/9_detail_place.v
