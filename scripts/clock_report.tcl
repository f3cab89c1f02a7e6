# Clock insertion delay and skew

source scripts/open_layout.tcl
source scripts/spare_use.tcl

set insertion_limit 380.0
set skew_limit 60.0

# Trace core_clk from its pin through buffers, inverters and clock gates
puts "tracing core_clk"
set buffers 0
set gates 0
set widest 0
set sinks {}
set others {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name "[string map {\\ {}} [$inst getName]]/$pin"
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
            incr gates
            lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {([regexp {^(SDFH|DFF)} $master] && $pin eq "CLK") || ([regexp {^fakeram} $master] && $pin eq "clk")} {
            lappend sinks $name
        } else {
            lappend others "$name ($master)"
        }
    }
}
set memories [llength [lsearch -all -regexp $sinks {u_macro/clk$}]]
set unused_spares [dict create]
foreach name [unused_spare_flops $block] {
    dict set unused_spares $name/CLK 1
}
puts "core_clk reaches [llength $sinks] sinks ($memories memories) through $buffers buffers and inverters and $gates gates"
if {[llength $others]} {
    puts "note: core_clk also reaches [llength $others] other pins, such as [lindex $others 0]"
}

# Count the registers and memories that the trace must have reached
set clocked 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF|fakeram)} [[$inst getMaster] getName]]} {
        incr clocked
    }
}

# Stop on a layout without a tree
if {$buffers == 0} {
    puts "FAIL  no clock tree: core_clk drives [llength $sinks] sinks without a buffer, $widest pins on its widest net"
    puts "clock_report $corner: FAIL"
    exit 1
}

# Read parasitics and time the tree with propagated clocks
# SPEF=placement estimates the wires of an unrouted tree, which gives an estimate only. The OCV derate is
# taken off to measure the tree itself, and the setup and hold checks of the sign-off carry it.
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set basis "placement estimate"
} else {
    read_parasitics $parasitics
    set basis [file tail $parasitics]
}
set ::clock_tree_built 1
read_sdc constraints/dbf_top_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Read the arrival of the rising edge at every sink
puts "reading arrivals at $corner"
set clock_pins [dict create]
foreach pin [concat [get_pins */CLK] [get_pins */clk]] {
    dict set clock_pins [get_full_name $pin] $pin
}
set latest ""
set earliest ""
set probe ""
set memory_range {}
set unknown {}
foreach name $sinks {
    if {![dict exists $clock_pins $name]} {
        lappend unknown $name
        continue
    }
    set arrival [get_property [dict get $clock_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unknown $name
        continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {![dict exists $unused_spares $name] && ($probe eq "" || $arrival > [lindex $probe 0])} {
        set probe [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {[string match *u_macro/clk $name]} {
        lappend memory_range $arrival
    }
}

# Print the table
set failures 0
if {[llength $unknown]} {
    puts "FAIL  no clock arrival at [llength $unknown] sinks, such as [lindex $unknown 0]"
    incr failures
}
if {$latest eq ""} {
    puts "clock_report $corner: FAIL"
    exit 1
}

# Read the port driver's delay from the launch path of the latest register that launches one
# The insertion counts from the core_clk pin, with the transition that the port driver gives it. The
# driver's own delay lies ahead of the pin and is shown apart. Unused spare flops launch no path.
with_output_to_variable path_text {
    report_checks -path_delay max -from [dict get $clock_pins [lindex $probe 1]] -format full_clock_expanded -digits 3
}
if {![regexp -line {([-\d.]+)\s+([-\d.]+)\s+\^\s+core_clk \(in\)} $path_text -> driver_delay pin_arrival]} {
    puts "FAIL  cannot read the clock pin's arrival on the launch path of [lindex $probe 1]"
    puts "clock_report $corner: FAIL"
    exit 1
}
set pin_slew [get_property [get_ports core_clk] slew_max_rise]

set insertion [expr {[lindex $latest 0] - $pin_arrival}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "Clock tree at $corner, $basis, [llength $sinks] sinks, $buffers buffers, $gates gates, insertion from the core_clk pin"
puts [format "port driver %7.1f ps ahead of the pin, not counted, %.1f ps transition at the pin" $pin_arrival $pin_slew]
puts [format "%-10s %8s %8s  %-5s %s" item ps limit result sink]
foreach {item value limit sink} [list insertion $insertion $insertion_limit "latest [lindex $latest 1]" \
        skew $skew $skew_limit "earliest [lindex $earliest 1]"] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-10s %8.1f %8.1f  %-5s %s" $item $value $limit $verdict $sink]
}
if {[llength $memory_range]} {
    puts [format "memories   %8.1f to %.1f ps at %d clock pins" [expr {[tcl::mathfunc::min {*}$memory_range] - $pin_arrival}] \
        [expr {[tcl::mathfunc::max {*}$memory_range] - $pin_arrival}] [llength $memory_range]]
}
if {[llength $sinks] != $clocked} {
    puts "FAIL  core_clk reaches [llength $sinks] of $clocked registers and memories"
    incr failures
}
if {$memories != 13} {
    puts "FAIL  $memories memory clock pins on core_clk, 13 expected"
    incr failures
}

if {$failures} {
    puts "clock_report $corner: FAIL"
    exit 1
}
puts "clock_report $corner: PASS"
exit 0
