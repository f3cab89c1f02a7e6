# Timing across the lane boundary

set check_name flat_timing
source scripts/flat_open.tcl
set result_file [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : ""}]

# Time with propagated clocks once the top has a tree
set trace [trace_clock]
set tree [expr {[dict get $trace top_buffers] > 0}]
read_constraints $mode $tree
set clocks [expr {$tree ? "propagated clocks" : "ideal clocks, no clock tree"}]
puts "timing the $view view in $mode mode with $clocks and $basis"

# Find the crossing pins of the view
# Flat, a crossing is the lane's hierarchical pin. The top ends its input paths at the block's pins
# and starts the result paths there, and the lane starts and ends them at its ports.
set crossings {taps table result scan}
set ports(taps) {taps* centre_copies*}
set ports(table) {centre_table*}
set ports(result) {result*}
set ports(scan) {scan_in* scan_out*}
foreach crossing $crossings {
    set pins($crossing) {}
    foreach pattern $ports($crossing) {
        if {$view eq "lane"} {
            set found [get_ports -quiet $pattern]
        } else {
            set found {}
            foreach lane $lanes {
                set found [concat $found [get_pins -quiet [string map {[ \\[ ] \\]} $lane]/$pattern]]
            }
        }
        set pins($crossing) [concat $pins($crossing) $found]
    }
    if {![llength $pins($crossing)]} {
        cannot_run "no $crossing pins in the $view view"
    }
}

# Return {slack_ps startpoint endpoint} of the worst path with the given options, or {none}
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    list [format %.1f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Select the paths of a crossing in this view
proc crossing_options {crossing} {
    global view pins
    if {$view eq "flat" || ($view eq "top" && $crossing in {result scan})} {
        return [list -through $pins($crossing)]
    }
    if {$view eq "top"} {
        return [list -to $pins($crossing)]
    }
    if {$crossing eq "result"} {
        return [list -to $pins($crossing)]
    }
    if {$crossing eq "scan"} {
        return [list -through $pins($crossing)]
    }
    return [list -from $pins($crossing)]
}

# Take setup at SS and hold at FF, over all paths and at each crossing
set rows {}
foreach {check corner} {max SS min FF} {
    set side [expr {$check eq "max" ? "setup" : "hold"}]
    puts "timing $side at $corner"
    lappend rows [list all $side $corner {*}[worst_path -path_delay $check -corner $corner]]
    foreach crossing $crossings {
        lappend rows [list $crossing $side $corner {*}[worst_path -path_delay $check -corner $corner {*}[crossing_options $crossing]]]
    }
}

# Print the rows and write them for the table of every view
puts [format "%-7s %-6s %-6s %9s  %s" crossing check corner "slack ps" "startpoint -> endpoint"]
foreach row $rows {
    lassign $row crossing side corner slack start end
    puts [format "%-7s %-6s %-6s %9s  %s" $crossing $side $corner $slack [expr {$slack eq "none" ? "no path" : "$start -> $end"}]]
}
if {$result_file ne ""} {
    file mkdir [file dirname $result_file]
    set channel [open $result_file w]
    puts $channel "# $view $mode, $clocks, $basis"
    foreach row $rows {
        puts $channel [list $view $mode {*}$row]
    }
    close $channel
    puts "wrote $result_file"
}

# Write the worst paths of the flat view
if {$view eq "flat" && [info exists ::env(REPORTS)]} {
    file mkdir $::env(REPORTS)
    report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $::env(REPORTS)/flat_${mode}_setup_ss.rpt
    report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $::env(REPORTS)/flat_${mode}_hold_ff.rpt
    foreach crossing {taps table result} {
        report_checks -path_delay max -corner SS {*}[crossing_options $crossing] -group_path_count 3 -digits 1 \
            > $::env(REPORTS)/flat_${mode}_${crossing}_setup_ss.rpt
    }
}
puts "$check_name $view $mode: done"
exit 0
