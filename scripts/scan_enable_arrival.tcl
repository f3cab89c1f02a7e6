# Scan enable arrival

set env(CORNER) SS
source scripts/open_layout.tcl
source scripts/spare_use.tcl
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set port_name [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    read_parasitics $parasitics
}
set ::clock_tree_built 1
read_sdc constraints/dbf_top_func.sdc
set_propagated_clock [all_clocks]

# Time scan_en from the clock edge
# Both modes hold scan_en by case analysis, which leaves it without an arrival. Releasing it and giving it
# no input delay measures the scan enable network alone.
set port [get_ports -quiet $port_name]
if {$port eq ""} {
    puts "FAIL  no port '$port_name' in the layout"
    puts "scan_enable_arrival: FAIL"
    exit 1
}
unset_case_analysis $port
set_input_delay 0 -clock core_clk $port
puts "timing $port_name from core_clk with an input delay of 0"

# Find the scan enable pins of the scan flops and clock gates
# Unused spare flops have SE tied low and are on no chain, so they are left out. Spare flops that a change
# has taken are on the chains, with SE on the scan enable tree.
set flop_pins {}
set gate_pins {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SE] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
        incr spares
        continue
    }
    if {[string match SDFH* $master]} {
        lappend flop_pins [get_pins [$inst getName]/SE]
    } elseif {[string match ICG* $master]} {
        lappend gate_pins [get_pins [$inst getName]/SE]
    }
}
puts "found [llength $flop_pins] scan flop and [llength $gate_pins] clock gate SE pins, $spares unused spare flops left out"
if {[llength $flop_pins] == 0} {
    puts "FAIL  no SE pin of a scan flop in the layout"
    puts "scan_enable_arrival: FAIL"
    exit 1
}

# Read the earliest and latest arrival and the slew of every pin
# A pin that the port does not reach reads INF.
set missing {}
set lines {}
foreach group {flop gate} pins [list $flop_pins $gate_pins] {
    set latest($group) -1e9
    set earliest($group) 1e9
    foreach pin $pins {
        set name [get_full_name $pin]
        set late_values [lsearch -all -inline -not [lmap edge {rise fall} { get_property $pin arrival_max_$edge }] *INF]
        set early_values [lsearch -all -inline -not [lmap edge {rise fall} { get_property $pin arrival_min_$edge }] *INF]
        if {![llength $late_values] || ![llength $early_values]} {
            lappend missing $name
            continue
        }
        set late [tcl::mathfunc::max {*}$late_values]
        set early [tcl::mathfunc::min {*}$early_values]
        set slew [get_property $pin slew_max]
        lappend lines [format "%-5s %8.1f %8.1f %6.1f  %s" $group $early $late $slew $name]
        if {$late > $latest($group)} {
            set latest($group) $late
            set latest_pin($group) $name
            set latest_slew($group) $slew
        }
        set earliest($group) [expr {min($earliest($group), $early)}]
    }
}

# Write every pin to the report
if {$report ne ""} {
    set file [open $report w]
    puts $file [format "%-5s %8s %8s %6s  %s" type early late slew pin]
    puts $file [join [lsort -real -decreasing -index 2 $lines] \n]
    close $file
    puts "wrote [llength $lines] pins to $report"
}

# Summarize the flops, and list the clock gates one by one
foreach group {flop gate} title {"scan flops" "clock gates"} pins [list $flop_pins $gate_pins] {
    if {[info exists latest_pin($group)]} {
        puts [format "%s: %d pins, arrival %.1f to %.1f ps, latest at %s (slew %.1f ps)" \
            $title [llength $pins] $earliest($group) $latest($group) $latest_pin($group) $latest_slew($group)]
    }
}
foreach line [lsort -real -decreasing -index 2 [lsearch -all -inline $lines {gate *}]] {
    puts "  $line"
}

# Fail on pins that the port does not reach
if {[llength $missing]} {
    puts "FAIL  [llength $missing] SE pins have no arrival from $port_name, such as [lindex $missing 0]"
    puts "scan_enable_arrival: FAIL"
    exit 1
}
puts "scan_enable_arrival: PASS"
