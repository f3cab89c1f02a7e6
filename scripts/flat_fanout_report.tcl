# Register fanout through the lane boundary and clone list

set check_name fanout_report
set ::env(CORNERS) SS
source scripts/flat_open.tcl
source scripts/pipeline_stages_dbf8k.tcl

set fanout_limit 32
set clone_file [expr {[info exists ::env(CLONES)] ? $::env(CLONES) : "build/dbf8k_reports/clones.txt"}]
set over_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

# Count the cell input pins and ports that a net reaches through buffers and inverters
# The net is followed into a lane copy through its port, so a top register that drives a lane pin
# counts the sinks behind that pin inside the block.
proc sink_count {net} {
    set count 0
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        incr count [llength [get_ports -quiet -of_objects $net]]
        foreach pin [leaf_pins $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                incr count
            }
        }
    }
    return $count
}

# Collect the registers of both levels with their stages and sinks
puts "counting the sinks of every register of both levels"
set registers {}
set sources [dict create]
set unmapped {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF*"] {
    set name [get_full_name $cell]
    set sinks 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            incr sinks [sink_count $net]
        }
    }
    lassign [register_stage $name] stage reason
    if {$stage eq ""} {
        lappend unmapped "$name: $reason"
    }
    lappend registers [list $name $stage $sinks]
    regsub {\$_\w+$} $name {} base
    dict set sources $base $name
}
puts "[llength $registers] registers"

# Check the pipeline registers against the limit
set over {}
set highest {}
set pipeline 0
set outside_worst {0 ""}
foreach register [lsort -integer -decreasing -index 2 $registers] {
    lassign $register name stage sinks
    if {$stage eq "outside"} {
        if {$sinks > [lindex $outside_worst 0]} {
            set outside_worst [list $sinks $name]
        }
        continue
    }
    if {$stage eq ""} continue
    incr pipeline
    if {$sinks > $fanout_limit} {
        lappend over $register
    }
    if {$pipeline <= 5} {
        lappend highest $register
    }
}

# Pair each copy with its source and write the clone list of both levels
set clones {}
set orphans {}
set lane_clones 0
foreach register $registers {
    lassign $register name stage sinks
    regsub {\$_\w+$} $name {} base
    if {![regexp {^(.*)_copy\d+$} $base -> source_base]} continue
    if {[dict exists $sources $source_base]} {
        set level [expr {[lane_of $name] eq "" ? "top" : "lane"}]
        if {$level eq "lane"} {
            incr lane_clones
        }
        lappend clones [list $name [dict get $sources $source_base] $level $stage $sinks]
    } else {
        lappend orphans $name
    }
}
file mkdir [file dirname $clone_file]
set channel [open $clone_file w]
puts $channel [format "%-72s %-72s %-5s %5s %5s" copy source level stage sinks]
foreach clone [lsort -dictionary -index 0 $clones] {
    puts $channel [format "%-72s %-72s %-5s %5s %5d" {*}$clone]
}
close $channel
puts "wrote [llength $clones] copies to $clone_file, [expr {[llength $clones] - $lane_clones}] at the top and\
    $lane_clones in the [llength $lanes] lane copies"

# List every pipeline register over the limit
if {$over_file ne ""} {
    set channel [open $over_file w]
    puts $channel [format "%-6s %6s  %s" stage sinks register]
    foreach register $over {
        lassign $register name stage sinks
        puts $channel [format "%-6s %6d  %s" $stage $sinks $name]
    }
    close $channel
    puts "wrote [llength $over] registers over the limit to $over_file"
}

# Print the table
set failures 0
puts "Register fanout of both levels, [file tail $top_netlist] with [llength $lanes] copies of [file tail $lane_netlist],\
    sinks are cell input pins and ports through buffers, inverters and the lane ports"
puts [format "%-6s %6s  %s" stage sinks register]
foreach register $highest {
    lassign $register name stage sinks
    puts [format "%-6s %6d  %s" $stage $sinks $name]
}
puts [format "outside the pipeline, most sinks: %d (%s)" {*}$outside_worst]
foreach register [lrange $over 0 19] {
    lassign $register name stage sinks
    puts [format "FAIL  %s (stage %s) drives %d sinks" $name $stage $sinks]
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s  %d of %d pipeline registers drive more than %d sinks" $verdict [llength $over] $pipeline $fanout_limit]
if {[llength $over]} {
    incr failures
}
foreach entry [lrange $unmapped 0 19] {
    puts "FAIL  unmapped register $entry"
}
if {[llength $unmapped]} {
    puts "FAIL  [llength $unmapped] registers have no stage"
    incr failures
}
foreach name [lrange $orphans 0 19] {
    puts "FAIL  copy $name has no source register"
}
if {[llength $orphans]} {
    puts "FAIL  [llength $orphans] of [expr {[llength $clones] + [llength $orphans]}] copies have no source register"
    incr failures
} else {
    puts "PASS  [llength $clones] copies listed with their sources"
}

if {$failures} {
    puts "$check_name: FAIL"
    exit 1
}
puts "$check_name: PASS"
exit 0
