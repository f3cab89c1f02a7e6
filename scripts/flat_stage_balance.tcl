# Stage balance over both levels

set check_name stage_balance
set ::env(CORNERS) SS
source scripts/flat_open.tcl
source scripts/pipeline_stages_dbf8k.tcl

# Time with propagated clocks once the top has a tree
# A placed top has none. It is timed on ideal clocks and placement estimates, which give an estimate only.
set trace [trace_clock]
set tree [expr {[dict get $trace top_buffers] > 0}]
read_constraints func $tree
set basis "[expr {$tree ? "propagated clocks" : "ideal clocks"}] and $basis"
set period [get_property [get_clocks core_clk] period]
set limit [expr {0.15 * $period}]

# Sort the register inputs by stage
puts "sorting registers into stages 1 to $output_stage"
set unmapped {}
array set excluded {}
foreach pin [get_pins -hierarchical */D] {
    set inst [$pin instance]
    if {![regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    lassign [register_stage $name] stage reason
    if {$stage eq ""} {
        lappend unmapped "$name: $reason"
    } elseif {$stage eq "outside"} {
        lappend excluded($reason) $name
    } else {
        lappend endpoints($stage) $pin
    }
}

# Add the memory inputs, which the macros register at the end of the read cycle (stage 3)
set memory_pins 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[regexp {/clk$} [get_full_name $pin]]} continue
        lappend endpoints(3) $pin
        incr memory_pins
    }
}
puts "stage 3 includes $memory_pins memory input pins"

# Find the least period that each stage needs
# This is the period less the worst setup slack into the stage: launch clock latency, clock to output,
# the data path and the setup time, less the capture clock latency with its reconvergence credit, plus
# the setup uncertainty. The input delay of a port path counts in the first stage.
set report {}
set worst_stage ""
set best_stage ""
set missing {}
for {set stage 1} {$stage <= $output_stage} {incr stage} {
    if {![info exists endpoints($stage)]} {
        lappend missing $stage
        continue
    }
    set pins $endpoints($stage)
    puts "timing stage $stage: [llength $pins] inputs"
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set worst_pin ""
    foreach end $ends {
        set arrival [expr {$period - [get_property $end slack]}]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name [get_property $end endpoint]]
        }
    }
    if {$worst eq ""} {
        lappend missing $stage
        continue
    }
    set figure($stage) $worst
    lappend report [list $stage [llength $pins] [llength $ends] $worst $worst_pin]
    if {$worst_stage eq "" || $worst > $figure($worst_stage)} {
        set worst_stage $stage
    }
    if {$best_stage eq "" || $worst < $figure($best_stage)} {
        set best_stage $stage
    }
}

# Write the table
set lines {}
lappend lines "Stage balance of both levels at SS in ps, least period a stage needs (period less worst setup slack), $basis"
lappend lines [format "%-6s %8s %8s %10s  %s" stage inputs timed "period" "worst input"]
foreach row $report {
    lassign $row stage inputs timed worst pin
    lappend lines [format "%-6s %8d %8d %10.1f  %s" $stage $inputs $timed $worst $pin]
}
foreach reason [lsort [array names excluded]] {
    lappend lines [format "outside the pipeline: %5d registers, %s (%s)" \
        [llength $excluded($reason)] $reason [lindex $excluded($reason) 0]]
}
set failures 0
foreach entry [lrange $unmapped 0 19] {
    lappend lines "FAIL  unmapped register $entry"
}
if {[llength $unmapped]} {
    lappend lines "FAIL  [llength $unmapped] registers have no stage"
    incr failures
}
if {[llength $missing]} {
    lappend lines "FAIL  no timed register inputs in stages $missing"
    incr failures
}
if {$worst_stage ne ""} {
    set spread [expr {$figure($worst_stage) - $figure($best_stage)}]
    set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%s  spread %.1f ps, stage %s (%.1f) to stage %s (%.1f), limit %.1f ps (15%% of %.0f ps)" \
        $verdict $spread $worst_stage $figure($worst_stage) $best_stage $figure($best_stage) $limit $period]
}
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    set channel [open $::env(REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}

if {$failures} {
    puts "$check_name: FAIL"
    exit 1
}
puts "$check_name: PASS"
exit 0
