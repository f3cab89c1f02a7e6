# Flat timing against each level's own

set folder [lindex $argv 0]
set failures 0
set table {}

# Read the rows of every view and mode
foreach mode {func shift} {
    foreach view {flat top lane} {
        set file [file join $folder timing_${view}_$mode.txt]
        if {![file isfile $file]} {
            puts "FAIL  cannot run: no timing of the $view view in $mode mode ($file)"
            incr failures
            continue
        }
        set channel [open $file]
        gets $channel basis($view,$mode)
        while {[gets $channel line] >= 0} {
            lassign $line row_view row_mode crossing side corner slack start end
            set slacks($mode,$crossing,$side,$view) $slack
            if {$view eq "flat"} {
                set paths($mode,$crossing,$side) "$start -> $end"
            }
        }
        close $channel
    }
}
if {$failures} {
    puts "flat_timing: FAIL"
    exit 1
}

# Print the table, judging the flat slack
# The top and lane columns are each level's own timing with the other level as its budget or view,
# shown beside the flat slack at each crossing. The sign-off command judges them.
foreach mode {func shift} {
    puts ""
    puts "Flat timing in $mode mode, slack in ps, setup at SS and hold at FF"
    puts "  [string trimleft $basis(flat,$mode) {# }]"
    puts [format "%-7s %-6s %9s %9s %9s  %-5s %s" crossing check flat top lane result "worst flat path"]
    foreach crossing {all taps table result scan} {
        foreach side {setup hold} {
            foreach view {flat top lane} {
                set value($view) [expr {[info exists slacks($mode,$crossing,$side,$view)] ? $slacks($mode,$crossing,$side,$view) : "none"}]
            }
            if {![string is double -strict $value(flat)]} {
                set verdict FAIL
            } else {
                set verdict [expr {$value(flat) >= 0 ? "PASS" : "FAIL"}]
            }
            if {$verdict eq "FAIL"} {
                incr failures
            }
            set path [expr {[info exists paths($mode,$crossing,$side)] ? $paths($mode,$crossing,$side) : "no path"}]
            puts [format "%-7s %-6s %9s %9s %9s  %-5s %s" $crossing $side $value(flat) $value(top) $value(lane) $verdict $path]
        }
    }
}
puts ""
if {$failures} {
    puts "FAIL  $failures flat slacks negative or missing"
    puts "flat_timing: FAIL"
    exit 1
}
puts "PASS  every flat slack of both modes is positive"
puts "flat_timing: PASS"
exit 0
