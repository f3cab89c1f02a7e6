# Register fanout and clone list

source scripts/open_layout.tcl
source scripts/pipeline_stages.tcl

set fanout_limit 32
set clone_file [expr {[info exists ::env(CLONES)] ? $::env(CLONES) : "build/dbf_top/reports/clones.txt"}]
set over_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

# Count the cell input pins and ports that a net reaches through buffers and inverters
proc sink_count {net} {
    set count 0
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        incr count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                incr count
            }
        }
    }
    return $count
}

# Collect the registers with their stages and sinks
puts "counting the sinks of every register"
set registers {}
set sources [dict create]
set unmapped {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr sinks [sink_count [$iterm getNet]]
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

# Pair each copy with its source and write the clone list
set clones {}
set orphans {}
foreach register $registers {
    lassign $register name stage sinks
    regsub {\$_\w+$} $name {} base
    if {![regexp {^(.*)_copy\d+$} $base -> source_base]} continue
    if {[dict exists $sources $source_base]} {
        lappend clones [list $name [dict get $sources $source_base] $stage $sinks]
    } else {
        lappend orphans $name
    }
}
file mkdir [file dirname $clone_file]
set channel [open $clone_file w]
puts $channel [format "%-64s %-64s %5s %5s" copy source stage sinks]
foreach clone [lsort -dictionary -index 0 $clones] {
    puts $channel [format "%-64s %-64s %5s %5d" {*}$clone]
}
close $channel
puts "wrote [llength $clones] copies to $clone_file"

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
puts "Register fanout, [file tail $layout], sinks are cell input pins and ports through buffers and inverters"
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
set idle 0
foreach clone $clones {
    if {[lindex $clone 3] <= 1} {
        incr idle
    }
}
if {$idle} {
    puts "note: $idle copies drive one sink or none, which may be only their scan link"
}

# Count the inverters right behind the registers
# The scan flops have only an inverted output, so synthesis puts an inverter behind many of them. This
# is a figure for area and power recovery, not a check.
set inverters 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {![string match INV* [$master getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(SDFH|DFF)} [[[$driver getInst] getMaster] getName]]} {
        incr inverters
    }
}
puts [format "note: %d inverters right behind a register output, %.1f%% of %d cells" $inverters \
    [expr {100.0 * $inverters / $cells}] $cells]

if {$failures} {
    puts "fanout_report: FAIL"
    exit 1
}
puts "fanout_report: PASS"
exit 0
