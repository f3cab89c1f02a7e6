# 8K120 workload power at TT

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_module dbf_lane_block
set lane_count 6
set minimum_share 0.95

# Stop a run that cannot start
proc cannot_run {text} {
    puts "FAIL  cannot run: $text"
    puts "dbf8k_workload_power: FAIL"
    exit 1
}

# Read the settings
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout [setting DEF ""]
set parasitics [setting SPEF ""]
set vcd [setting VCD ""]
set report [setting REPORT ""]
set scope [setting SCOPE dbf8k_tb/dut]
set clock_tree [setting CLOCK_TREE 0]
set lane_mw [setting LANE_MW ""]
set limits [setting LIMITS signoff/dbf8k_top.limits.toml]
set lane_views [setting LANE_VIEWS build/dbf_lane_block/views]
set constraints constraints/dbf8k_top_func.sdc

# Check the inputs
foreach {file what} [list $layout "layout '$layout' (set DEF)" $vcd "activity dump '$vcd' (set VCD)" \
                         $limits "limits file '$limits'" $constraints "constraints '$constraints'" \
                         $lane_views/$lane_module.lef "lane abstract in '$lane_views'" \
                         $lane_views/${lane_module}_tt.lib "lane TT view in '$lane_views'"] {
    if {![file isfile $file]} {
        cannot_run "no $what"
    }
}
if {$parasitics ne "placement" && ![file isfile $parasitics]} {
    cannot_run "no parasitics '$parasitics' (set SPEF to a file or to placement)"
}
if {$report eq ""} {
    cannot_run "no report file named (set REPORT)"
}
if {![string is double -strict $lane_mw] || $lane_mw < 0} {
    cannot_run "no lane figure '$lane_mw' in mW (set LANE_MW)"
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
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
    cannot_run "no macro_mw estimates under \[power\] in $limits"
}

# Read the TT views of the cells, memories and lane
# The lane's TT view has timing only, so the lane copies add no power of their own below.
puts "reading the TT views"
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $lane_views/${lane_module}_tt.lib

# Read the layout with the lane copies as macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_views/$lane_module.lef
puts "reading $layout"
read_def $layout
set block [ord::get_db_block]

# Read the parasitics and the functional constraints
# Placement parasitics come from the wire estimate of the kit. Without a tree the clock stays ideal and the
# figure leaves out the clock buffers.
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set basis "placement parasitics"
} else {
    puts "reading $parasitics"
    read_spef $parasitics
    set basis [file tail $parasitics]
}
set ::clock_tree_built $clock_tree
read_sdc $constraints
if {$clock_tree} {
    set_propagated_clock [all_clocks]
    append basis ", propagated clock tree"
} else {
    append basis ", ideal clock without a tree (the clock network is missing)"
}

# Read the activity of each net inside the window and give it to every pin on the net
# The dump holds the window only and comes from a zero-delay simulation, so the activity has no glitches.
puts "reading $vcd under $scope"
source tools/net_activity.tcl
read_net_activity $scope $vcd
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

# Count the memories and lane copies
set macro_counts [dict create]
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $lane_module} {
        lappend lanes [$inst getName]
    } elseif {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_mw $master]} {
            puts "FAIL  no fixed estimate for memory $master ([$inst getName])"
            set status FAIL
            continue
        }
        dict incr macro_counts $master
    }
}
if {[llength $lanes] != $lane_count} {
    puts "FAIL  [llength $lanes] copies of $lane_module in the layout, $lane_count expected"
    set status FAIL
}

# Split the macro group into memories and lane copies
# The lane copies have no power tables, but the top's nets that their outputs drive are charged to them.
set memory_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set memory_liberty_mw 0.0
if {[llength $memory_cells]} {
    with_output_to_variable memory_table {report_power -instances $memory_cells -digits 6}
    foreach line [split $memory_table \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage total] && \
                [string is double -strict $total]} {
            set memory_liberty_mw [expr {$memory_liberty_mw + $total * 1000.0}]
        }
    }
}
set lane_nets_mw [expr {[dict get $group_mw Macro] - $memory_liberty_mw}]

# Add the fixed memory estimates and the lane copies
set fixed_mw 0.0
set fixed_lines {}
dict for {master count} $macro_counts {
    set part [expr {$count * [dict get $macro_mw $master]}]
    set fixed_mw [expr {$fixed_mw + $part}]
    lappend fixed_lines [format "  %-20s %3d x %.2f mW = %7.2f mW" $master $count [dict get $macro_mw $master] $part]
}
set lanes_mw [expr {[llength $lanes] * $lane_mw}]
set own_mw [dict get $group_mw Total]
set total_mw [expr {$own_mw + $fixed_mw + $lanes_mw}]

# Write the report
file mkdir [file dirname $report]
set file [open $report w]
set period [get_property [get_clocks core_clk] period]
puts $file [format "8K120 workload power at TT, core_clk at %.1f MHz" [expr {1e6 / $period}]]
puts $file "Layout: $layout, $basis"
puts $file "Activity: $vcd, scope $scope"
foreach line $shares {
    puts $file "  $line"
}
puts $file $annotation
puts $file $groups
puts $file "Power by group (mW)"
foreach {label group} {registers Sequential "clock network" Clock logic Combinational} {
    puts $file [format "  %-32s %8.2f" $label [dict get $group_mw $group]]
}
puts $file [format "  %-32s %8.2f" "memories, Liberty" $memory_liberty_mw]
puts $file [format "  %-32s %8.2f" "nets driven by the lane copies" $lane_nets_mw]
puts $file [format "  %-32s %8.2f" "top level, Liberty" $own_mw]
puts $file [format "  %-32s %8.2f" "memories, fixed estimate" $fixed_mw]
puts $file [format "  %-32s %8.2f" "lane copies, [llength $lanes] x $lane_mw" $lanes_mw]
puts $file [format "  %-32s %8.2f" "total" $total_mw]
puts $file "Fixed memory estimates"
puts $file [join $fixed_lines \n]
close $file

puts $groups
puts [format "dbf8k_workload_power: registers %.2f, clock network %.2f, logic %.2f, memories %.2f + %.2f fixed mW" \
          [dict get $group_mw Sequential] [dict get $group_mw Clock] [dict get $group_mw Combinational] \
          $memory_liberty_mw $fixed_mw]
puts [format "dbf8k_workload_power: nets driven by the lane copies %.2f mW" $lane_nets_mw]
puts [format "dbf8k_workload_power: top level %.2f mW, lane copies %d x %s mW" $own_mw [llength $lanes] $lane_mw]
puts [format "dbf8k_workload_power: %.2f mW at TT, report in %s" $total_mw $report]
puts "dbf8k_workload_power: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
