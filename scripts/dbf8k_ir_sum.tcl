# Static IR drop summed over both levels

package require csv
set supply_mv 700.0
set limit_pct 3.0
set top_share_pct 2.0
set lane_share_pct 1.0
set lanes {u_chroma_lane[0].u_lane u_chroma_lane[1].u_lane u_luma_lane[0].u_lane u_luma_lane[1].u_lane
    u_luma_lane[2].u_lane u_luma_lane[3].u_lane}
lassign $argv top_folder lane_folder
set failures 0

proc cannot_run {text} {
    puts "FAIL  cannot run: $text"
    puts "ir_sum: FAIL"
    exit 1
}

# Return {instance {worst_mv count}} for the pins of a voltage file
# The drop is the distance from the rail's own level: the supply on VDD and 0 V on VSS.
proc read_drops {file rail} {
    global supply_mv
    if {![file isfile $file]} {
        cannot_run "no voltage file $file"
    }
    puts "reading $file"
    set channel [open $file]
    set header [::csv::split [gets $channel]]
    set instance_column [lsearch $header Instance]
    set voltage_column [lsearch $header Voltage]
    if {$instance_column < 0 || $voltage_column < 0} {
        cannot_run "no Instance and Voltage columns in $file"
    }
    set drops [dict create]
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [::csv::split $line]
        set volts [lindex $fields $voltage_column]
        if {![string is double -strict $volts]} {
            cannot_run "unparsed line in $file: $line"
        }
        set drop [expr {$rail eq "VSS" ? 1000.0 * $volts : $supply_mv - 1000.0 * $volts}]
        set name [string map {\\ {}} [lindex $fields $instance_column]]
        if {[dict exists $drops $name]} {
            lassign [dict get $drops $name] worst count
            dict set drops $name [list [expr {max($worst, $drop)}] [incr count]]
        } else {
            dict set drops $name [list $drop 1]
        }
        incr rows
    }
    close $channel
    if {$rows == 0} {
        cannot_run "no pins in $file"
    }
    return $drops
}

# Add the top's drop at each lane copy's supply pins to the lane's own worst drop
# The power grid analysis writes one row for each lane copy, at the node where it draws its current.
puts "Static IR drop over both levels, limit [format %.1f $limit_pct]% of [format %.0f $supply_mv] mV per rail"
set rows {}
foreach rail {VDD VSS} {
    set lane_drops [read_drops $lane_folder/$rail.voltage.csv $rail]
    set lane_worst 0.0
    dict for {name entry} $lane_drops {
        set lane_worst [expr {max($lane_worst, [lindex $entry 0])}]
    }
    set top_drops [read_drops $top_folder/$rail.voltage.csv $rail]
    set top_worst 0.0
    dict for {name entry} $top_drops {
        set top_worst [expr {max($top_worst, [lindex $entry 0])}]
    }
    foreach lane $lanes {
        if {![dict exists $top_drops $lane]} {
            cannot_run "no $rail pins of $lane in $top_folder/$rail.voltage.csv"
        }
        lassign [dict get $top_drops $lane] at_pins pins
        lappend rows [list $rail $lane $pins $at_pins $lane_worst $top_worst]
    }
}

# Print the table
set limit_mv [expr {$limit_pct / 100.0 * $supply_mv}]
puts [format "%-4s %-24s %5s %10s %10s %10s %7s  %s" rail lane pins "top mV" "lane mV" "sum mV" "sum %" result]
foreach row $rows {
    lassign $row rail lane pins at_pins lane_worst top_worst
    set sum [expr {$at_pins + $lane_worst}]
    set verdict [expr {$sum <= $limit_mv ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s %-24s %5d %10.2f %10.2f %10.2f %6.2f%%  %s" $rail $lane $pins $at_pins $lane_worst $sum \
        [expr {100.0 * $sum / $supply_mv}] $verdict]
}
foreach rail {VDD VSS} {
    set row [lindex [lsearch -all -inline -index 0 $rows $rail] 0]
    lassign $row rail lane pins at_pins lane_worst top_worst
    puts [format "note: %s worst at the top %.2f mV (%.2f%%, share %.1f%%), in the lane %.2f mV (%.2f%%, share %.1f%%)" \
        $rail $top_worst [expr {100.0 * $top_worst / $supply_mv}] $top_share_pct $lane_worst \
        [expr {100.0 * $lane_worst / $supply_mv}] $lane_share_pct]
    puts [format "note: %s bound, the top's worst pin anywhere plus the lane's worst, %.2f mV (%.2f%%)" $rail \
        [expr {$top_worst + $lane_worst}] [expr {100.0 * ($top_worst + $lane_worst) / $supply_mv}]]
}

if {$failures} {
    puts "FAIL  $failures of [llength $rows] lane copy rails over [format %.1f $limit_mv] mV"
    puts "ir_sum: FAIL"
    exit 1
}
puts "PASS  every lane copy within [format %.1f $limit_mv] mV on both rails"
puts "ir_sum: PASS"
exit 0
