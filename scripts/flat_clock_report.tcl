# Clock insertion and skew over both levels

set check_name clock_report
source scripts/flat_open.tcl
set corner [lindex $corners 0]
set check_name "clock_report $corner"
set insertion_limit 380.0
set skew_limit 60.0
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]

# Trace core_clk from its port into every lane copy
puts "tracing core_clk"
set trace [trace_clock]
set sinks [dict get $trace sinks]
set memories [llength [lsearch -all -regexp [lmap pin $sinks {get_full_name $pin}] {u_macro/clk$}]]
puts "core_clk reaches [llength $sinks] sinks ($memories memories) through [dict get $trace top_buffers] buffers and\
    inverters at the top, [expr {[dict get $trace buffers] - [dict get $trace top_buffers]}] in the lanes,\
    [dict get $trace gates] gates and [llength [dict get $trace lane_pins]] lane clock pins"
if {[llength [dict get $trace others]]} {
    puts "note: core_clk also reaches [llength [dict get $trace others]] other pins, such as [lindex [dict get $trace others] 0]"
}

# Stop on a top without a tree
if {[dict get $trace top_buffers] == 0} {
    puts "FAIL  no clock tree: core_clk reaches [llength $sinks] sinks without a buffer at the top"
    puts "$check_name: FAIL"
    exit 1
}

# Time the tree with propagated clocks and without the OCV derate
# The setup and hold checks carry the derate, and this report measures the tree itself.
read_constraints func 1
unset_timing_derate

# Count the registers and memories that the trace must reach
set clocked [llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH* || ref_name =~ DFF* || ref_name =~ fakeram*"]]

# Read the arrival of the rising edge at every sink
puts "reading arrivals at $corner"
set unknown {}
set arrivals [dict create]
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unknown [get_full_name $pin]
        continue
    }
    dict set arrivals [get_full_name $pin] $arrival
}
if {![dict size $arrivals]} {
    cannot_run "no clock arrival at any sink"
}
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest

# Read the port driver's delay from the launch path of the latest register that launches one
# Insertion counts from the core_clk pin, with the transition that the port driver gives it. Spare flops
# launch no path.
set probe ""
foreach {arrival name} [lreverse $ranked] {
    if {![regexp {(^|/)spare_\d+_flop_\d+/} $name] && ![string match *u_macro/clk $name]} {
        set probe $name
        break
    }
}
with_output_to_variable path_text {
    report_checks -path_delay max -from [get_pins [string map {[ \\[ ] \\]} $probe]] -format full_clock_expanded -digits 3
}
if {![regexp -line {([-\d.]+)\s+([-\d.]+)\s+\^\s+core_clk \(in\)} $path_text -> driver_delay pin_arrival]} {
    cannot_run "cannot read the clock pin's arrival on the launch path of $probe"
}
set pin_slew [get_property [get_ports core_clk] slew_max_rise]

# Read each lane's clock pin arrival and its own insertion
# The pin's arrival is read at the first cells inside, on the block's side of its clock port.
set lane_rows {}
foreach lane $lanes {
    set inner [get_nets [string map {[ \\[ ] \\]} $lane/core_clk]]
    set entry {}
    foreach pin [leaf_pins $inner] {
        if {[get_property $pin direction] eq "input"} {
            set value [get_property $pin arrival_max_rise]
            if {[string is double -strict $value]} {
                lappend entry $value
            }
        }
    }
    set inside {}
    dict for {name arrival} $arrivals {
        if {[lane_of $name] eq $lane} {
            lappend inside $arrival
        }
    }
    if {![llength $entry] || ![llength $inside]} {
        cannot_run "no clock arrival at the clock pin or the flops of $lane"
    }
    set pin_at [tcl::mathfunc::min {*}$entry]
    set mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    lappend lane_rows [list $lane [expr {$pin_at - $pin_arrival}] [expr {[tcl::mathfunc::min {*}$inside] - $pin_at}] \
        [expr {[tcl::mathfunc::max {*}$inside] - $pin_at}] [expr {$mean - $pin_at}] [expr {$mean - $pin_arrival}]]
}

# Read the lane view's own insertion at this corner
set view_file $lane_views/clock_insertion_[string tolower $corner].txt
set view_mean ""
if {[file isfile $view_file]} {
    set channel [open $view_file]
    regexp {mean ([\d.]+)} [read $channel] -> view_mean
    close $channel
}
if {$view_mean eq ""} {
    cannot_run "no mean insertion in $view_file"
}

# Print the tables
set failures 0
set top_means {}
dict for {name arrival} $arrivals {
    if {[lane_of $name] eq ""} {
        lappend top_means $arrival
    }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_means] / [llength $top_means] - $pin_arrival}]
set insertion [expr {$latest - $pin_arrival}]
set skew [expr {$latest - $earliest}]
puts "Clock tree at $corner over both levels, $basis, [llength $sinks] sinks, insertion from the core_clk pin"
puts [format "port driver %7.1f ps ahead of the pin, not counted, %.1f ps transition at the pin" $pin_arrival $pin_slew]
puts [format "%-10s %8s %8s  %-5s %s" item ps limit result sink]
foreach {item value limit sink} [list insertion $insertion $insertion_limit "latest $latest_pin" \
        skew $skew $skew_limit "earliest $earliest_pin"] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-10s %8.1f %8.1f  %-5s %s" $item $value $limit $verdict $sink]
}
puts [format "top registers and memories, mean insertion %.1f ps" $top_mean]
puts ""
puts "Lane clock pins at $corner, ps from the core_clk pin, and the insertion inside each block from its pin"
puts [format "%-24s %8s %8s %8s %8s %8s %8s %8s" lane pin "min in" "max in" "mean in" view "flat-view" "flops"]
foreach row $lane_rows {
    lassign $row lane pin_at low high mean flops
    puts [format "%-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $lane $pin_at $low $high $mean $view_mean \
        [expr {$mean - $view_mean}] $flops]
}
puts [format "note: the lane flops' mean insertion lies %.1f to %.1f ps from the top's mean of %.1f ps" \
    [expr {[tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 5}]] - $top_mean}] \
    [expr {[tcl::mathfunc::max {*}[lmap row $lane_rows {lindex $row 5}]] - $top_mean}] $top_mean]
if {[llength $unknown]} {
    puts "FAIL  no clock arrival at [llength $unknown] sinks, such as [lindex $unknown 0]"
    incr failures
}
if {[llength $sinks] != $clocked} {
    puts "FAIL  core_clk reaches [llength $sinks] of $clocked registers and memories"
    incr failures
}
if {$memories != 13} {
    puts "FAIL  $memories memory clock pins on core_clk, 13 expected"
    incr failures
}
if {[llength [dict get $trace lane_pins]] != 6} {
    puts "FAIL  core_clk reaches [llength [dict get $trace lane_pins]] lane clock pins, 6 expected"
    incr failures
}

if {$failures} {
    puts "$check_name: FAIL"
    exit 1
}
puts "$check_name: PASS"
exit 0
