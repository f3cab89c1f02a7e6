# Workload power at TT

set env(CORNER) TT
source scripts/open_layout.tcl
set vcd [expr {[info exists ::env(VCD)] ? $::env(VCD) : ""}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/dbf_top.limits.toml"}]
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 0}]
set minimum_share 0.95
if {![file isfile $vcd]} {
    puts "FAIL  cannot run: no activity dump '$vcd' (set VCD)"
    exit 1
}
if {$report eq ""} {
    puts "FAIL  cannot run: no report file named (set REPORT)"
    exit 1
}
if {![file isfile $limits]} {
    puts "FAIL  cannot run: no limits file '$limits'"
    exit 1
}

# Read the fixed memory estimates
# The memories' Liberty power covers their pin tables only. The fixed estimates of the limits are added as a
# line of their own, as the sign-off adds them to its power figure.
set macro_mw [dict create]
set file [open $limits]
set section ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
close $file
if {[dict size $macro_mw] == 0} {
    puts "FAIL  cannot run: no macro_mw estimates under \[power\] in $limits"
    exit 1
}

# Read the parasitics and the functional constraints
# Placement parasitics come from the wire estimate of the kit. Without a tree the clock stays ideal and the
# figure leaves out the clock buffers.
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set basis "placement parasitics"
} else {
    read_parasitics $parasitics
    set basis [file tail $parasitics]
}
if {$clock_tree} {
    set ::clock_tree_built 1
}
read_sdc constraints/dbf_top_func.sdc
if {$clock_tree} {
    set_propagated_clock [all_clocks]
    append basis ", propagated clock tree"
} else {
    append basis ", ideal clock without a tree (the clock network is missing)"
}

# Read the activity of each net and give it to every pin on the net
# The dump comes from a zero-delay simulation, so the activity has no glitches.
puts "reading $vcd"
source tools/net_activity.tcl
read_net_activity dbf_tb/dut $vcd
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

# Count the pins annotated from the dump
# Pins on the clock net itself take the waveform of the clock definition in place of the dump, which gives the
# same activity, so they count as annotated. A dump of another netlist or scope leaves the other pins with the
# default activity only.
proc annotated_share {pins} {
    set from_dump 0
    set from_clock 0
    foreach pin $pins {
        switch -- [lindex [get_property $pin activity] 2] {
            vcd {incr from_dump}
            clock {incr from_clock}
        }
    }
    return [list $from_dump $from_clock [llength $pins]]
}

set status PASS
set clock_pins [all_registers -clock_pins]
set signal_pins {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] in {input output} && [get_nets -quiet -of_objects $pin] ne ""} {
            lappend signal_pins $pin
        }
    }
}
set shares {}
foreach {name pins} [list "register clock pins" $clock_pins "connected cell pins" $signal_pins] {
    lassign [annotated_share $pins] from_dump from_clock count
    set share [expr {$count > 0 ? double($from_dump + $from_clock) / $count : 0.0}]
    set line [format "%d of %d %s annotated (%.1f%%), %d from the dump and %d from the clock" \
                  [expr {$from_dump + $from_clock}] $count $name [expr {100.0 * $share}] $from_dump $from_clock]
    lappend shares $line
    if {$share < $minimum_share} {
        puts [format "FAIL  %s, under %.0f%%" $line [expr {100.0 * $minimum_share}]]
        set status FAIL
    } else {
        puts "PASS  $line"
    }
}

# Report the power by group
with_output_to_variable groups {report_power -digits 3}
set group_mw [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {[regexp "\n\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $groups -> internal switching leakage total]} {
        dict set group_mw $group [expr {$total * 1000.0}]
    } else {
        puts "FAIL  no $group line in the power report"
        set status FAIL
        dict set group_mw $group 0.0
    }
}

# Add the fixed memory estimates
set macro_counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_mw $master]} {
            puts "FAIL  no fixed estimate for memory $master ([$inst getName])"
            set status FAIL
            continue
        }
        dict incr macro_counts $master
    }
}
set fixed_mw 0.0
set fixed_lines {}
dict for {master count} $macro_counts {
    set part [expr {$count * [dict get $macro_mw $master]}]
    set fixed_mw [expr {$fixed_mw + $part}]
    lappend fixed_lines [format "  %-20s %3d x %.2f mW = %7.2f mW" $master $count [dict get $macro_mw $master] $part]
}
set total_mw [expr {[dict get $group_mw Total] + $fixed_mw}]

# Write the report
file mkdir [file dirname $report]
set file [open $report w]
set period [get_property [get_clocks core_clk] period]
puts $file [format "Workload power at TT, core_clk at %.1f MHz" [expr {1e6 / $period}]]
puts $file "Layout: $layout, $basis"
puts $file "Activity: $vcd"
foreach line $shares {
    puts $file "  $line"
}
puts $file $annotation
puts $file $groups
puts $file "Power by group (mW)"
foreach {label group} {registers Sequential "clock network" Clock logic Combinational "memories, Liberty" Macro} {
    puts $file [format "  %-28s %8.2f" $label [dict get $group_mw $group]]
}
puts $file [format "  %-28s %8.2f" "memories, fixed estimate" $fixed_mw]
puts $file [format "  %-28s %8.2f" "total" $total_mw]
puts $file "Fixed memory estimates"
puts $file [join $fixed_lines \n]
close $file

puts $groups
puts [format "workload_power: registers %.2f, clock network %.2f, logic %.2f, memories %.2f + %.2f fixed mW" \
          [dict get $group_mw Sequential] [dict get $group_mw Clock] [dict get $group_mw Combinational] \
          [dict get $group_mw Macro] $fixed_mw]
puts [format "workload_power: %.2f mW at TT, report in %s" $total_mw $report]
puts "workload_power: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
