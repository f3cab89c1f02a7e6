# Lane block detailed placement

source flow/dbf_lane_block/setup.tcl
open_stage 8_repair

# Insert the spare-cell pool, after placement and repair and ahead of the clock tree
source flow/dbf_lane_block/spares.tcl

# Legalize and tidy, then hold the spares where they stand
detailed_placement
optimize_mirroring
check_placement -verbose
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

# Report timing at the slow corner with ideal clocks, hold at the fast one
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner ff > $reports/placed_hold.rpt
foreach corner $corners {
    puts [format "corner %s: setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area

# Count logic cells by threshold voltage, without taps
set counts {R 0 L 0 SL 0}
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
    if {[$master isSequential]} {
        incr registers
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "cells %-2s %6d  %4.1f %%" $vt $count [expr {100.0 * $count / $total}]]
}
puts "cells $total, registers $registers"

write_db $build/9_detail_place.odb
write_def $build/9_detail_place.def
write_verilog $build/9_detail_place.v
