# SLVT share of the netlist

set limit 28.0
set netlist [lindex $argv 0]
if {![file isfile $netlist]} {
    puts "FAIL  cannot run: no netlist '$netlist'"
    exit 1
}

# Count standard cells by threshold voltage
# Taps, fill and decap carry no logic and are left out. Macros are no standard cells.
puts "counting cells in $netlist"
set counts [dict create R 0 L 0 SL 0]
set physical 0
set others 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts $vt
    } elseif {$master ne "module"} {
        incr others
    }
}
close $channel
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL  cannot run: no standard cells found in $netlist"
    exit 1
}

# Print the table
puts "SLVT share, [file tail $netlist], $physical taps, fill and decap and $others other instances left out"
puts [format "%-5s %8s %7s" vt cells share]
dict for {vt count} $counts {
    puts [format "%-5s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "%-5s %8d" all $total]
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "FAIL  SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
    exit 1
}
puts [format "PASS  SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
exit 0
