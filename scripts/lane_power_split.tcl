# Lane power by group and clocked cycle

proc fail {message} {
    puts "lane_power_split: FAIL, $message"
    exit 1
}

if {![info exists ::env(SIGNOFF_DIR)]} {
    fail "cannot run: no sign-off folder (set SIGNOFF_DIR)"
}
set signoff $::env(SIGNOFF_DIR)
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : ""}]
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
set where [expr {$scope eq "" ? "in the design" : "under $scope"}]
if {[info exists ::env(SHARE)]} {
    set share $::env(SHARE)
    if {![string is double -strict $share] || $share <= 0 || $share > 1} {
        fail "SHARE must be a fraction of the cycles, not '$share'"
    }
}
foreach file {layout/final.odb parasitics/TT.spef power/ports.sdc power/mode.sdc activity/activity.tcl report.json} {
    if {![file isfile $signoff/$file]} {
        fail "cannot run: no $file in $signoff"
    }
}

# Read the workload's length and the clock period
package require json
set file [open $signoff/report.json]
set report [json::json2dict [read $file]]
close $file
if {![dict exists $report figures workload_ns]} {
    fail "no workload_ns figure in $signoff/report.json"
}
set workload_ns [dict get $report figures workload_ns]
set file [open $signoff/power/mode.sdc]
set mode [read $file]
close $file
if {![regexp {create_clock\s[^\n]*-period\s+([0-9.]+)} $mode -> period_ns]} {
    fail "no clock period in $signoff/power/mode.sdc"
}
set cycles [expr {$workload_ns / $period_ns}]

# Read the TT libraries, the layout and its parasitics as the sign-off power step does
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
            read_liberty $lib
        }
    }
}
foreach lib [glob -nocomplain $signoff/power/macro*.lib] {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/TT.spef] 1]
read_spef $signoff/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# Load the workload activity of the sign-off run
puts "lane_power_split: loading the activity of $signoff"
namespace eval ::so {}
source $signoff/activity/activity.tcl
if {![info exists ::so::activity($clock)]} {
    fail "no activity for the clock $clock in $signoff/activity/activity.tcl"
}

# Pick the cells of the scope, without fill, decaps and taps
set names [dict create]
set leaves {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set names $inst $name
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $inst ref_name]]} continue
    if {$scope eq "" || [string first $scope $name] == 0} {
        lappend leaves $inst
    }
}
set registers [dict create]
foreach inst [all_registers -cells] {
    if {$scope eq "" || [string first $scope [dict get $names $inst]] == 0} {
        dict set registers $inst 1
    }
}
if {[dict size $registers] == 0} {
    fail "no registers $where"
}

# Check that the workload reaches every register clock pin
set unannotated 0
dict for {inst flag} $registers {
    foreach pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==CLK"] {
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
if {$unannotated > 0} {
    fail "$unannotated register clock pins $where have no workload activity"
}

# Count the clock edges of the workload
set clock_density [lindex $::so::activity($clock) 0]
set edges [expr {$clock_density * $workload_ns * 1e-9 / 2.0}]
set clocked_share [expr {$edges / $cycles}]
puts [format "lane_power_split: %s has %.0f edges in %.0f cycles of %.3f ns (%.2f%%)" \
          $clock $edges $cycles $period_ns [expr {100.0 * $clocked_share}]]

# Find the net that the clock drives
# A port is named as it is, a pin as instance.pin, the form of the activity file.
if {[string first . $clock] < 0} {
    set start_net [get_nets -quiet $clock]
} else {
    set gate_name [string range $clock 0 [expr {[string last . $clock] - 1}]]
    set gate_pin [string range $clock [expr {[string last . $clock] + 1}] end]
    set start_net ""
    dict for {inst name} $names {
        if {$name eq $gate_name} {
            set start_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "lib_pin_name==$gate_pin"]]
            break
        }
    }
}
if {$start_net eq ""} {
    fail "no net on the clock $clock"
}

# Trace the clock network from that net through buffers and inverters to the registers
# The 8K60 part's tree below each lane gate carries no lane name, so the trace takes it whatever its name.
set clock_cells [dict create]
set clock_nets [dict create [get_full_name $start_net] 1]
set pending [list $start_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
        set inst [get_cells -of_objects $pin]
        if {[dict exists $registers $inst] || [dict exists $clock_cells $inst]} continue
        if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} continue
        dict set clock_cells $inst 1
        foreach output [get_pins -quiet -of_objects $inst -filter direction==output] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && ![dict exists $clock_nets [get_full_name $next]]} {
                dict set clock_nets [get_full_name $next] 1
                lappend pending $next
            }
        }
    }
}

# Find the logic between the scope's inputs and its first registers
# These cells switch with the window's taps also in cycles in which the scope's clock is stopped.
set seeds {}
if {$scope eq ""} {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $clock_nets $name] || ![info exists ::so::activity($name)]} continue
        if {[lindex $::so::activity($name) 0] > 0} {
            lappend seeds $port
        }
    }
} else {
    set drivers [dict create]
    foreach inst $leaves {
        foreach pin [get_pins -quiet -of_objects $inst -filter direction==input] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} continue
            foreach driver [get_pins -quiet -of_objects $net -filter direction==output] {
                set source [get_cells -of_objects $driver]
                if {[string first $scope [dict get $names $source]] != 0} {
                    dict set drivers $driver 1
                }
            }
        }
    }
    set seeds [dict keys $drivers]
}
if {[llength $seeds] == 0} {
    fail "no input with activity drives the cells $where"
}
set input_cells [dict create]
foreach inst [get_fanout -from $seeds -only_cells -flat] {
    if {![dict exists $names $inst] || [dict exists $registers $inst] || [dict exists $clock_cells $inst]} continue
    if {$scope eq "" || [string first $scope [dict get $names $inst]] == 0} {
        dict set input_cells $inst 1
    }
}

# Record each cell's power with the workload activity
set cells [lsort -unique [concat $leaves [dict keys $clock_cells]]]
set power [dict create]
foreach inst $cells {
    dict set power $inst [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
}

# Stop every register pin but the clock, keeping its duty for the conditional tables
# Read all duties before the first change, because each read after a change propagates the whole design again.
set quiet {}
dict for {inst flag} $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_w 0.0
dict for {inst flag} $registers {
    set clock_pin_w [expr {$clock_pin_w + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
}

# Sum the groups
set groups [list {clock network} registers {logic fed by the inputs} {other logic}]
set sums [dict create]
foreach group $groups {
    dict set sums $group [list 0 0.0 0.0 0.0]
}
foreach inst $cells {
    if {[dict exists $clock_cells $inst]} {
        set group {clock network}
    } elseif {[dict exists $registers $inst]} {
        set group registers
    } elseif {[dict exists $input_cells $inst]} {
        set group {logic fed by the inputs}
    } else {
        set group {other logic}
    }
    lassign [dict get $sums $group] count internal switching leakage
    lassign [dict get $power $inst] cell_internal cell_switching cell_leakage
    dict set sums $group [list [expr {$count + 1}] [expr {$internal + $cell_internal}] \
                              [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}]]
}

# Report the groups in mW
set lines {}
lappend lines [format "%-30s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
set total [list 0 0.0 0.0 0.0]
foreach group $groups {
    lassign [dict get $sums $group] count internal switching leakage
    lappend lines [format "%-30s %7d %9.4f %9.4f %9.4f %9.4f" $group $count [expr {$internal * 1e3}] \
                       [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
    if {$group eq "registers"} {
        lappend lines [format "%-30s %7s %9.4f" "  of which clock pins" "" [expr {$clock_pin_w * 1e3}]]
    }
    set total [lmap a $total b [list $count $internal $switching $leakage] {expr {$a + $b}}]
}
lassign $total count internal switching leakage
set total_w [expr {$internal + $switching + $leakage}]
lappend lines [format "%-30s %7d %9.4f %9.4f %9.4f %9.4f" total $count [expr {$internal * 1e3}] \
                   [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total_w * 1e3}]]
foreach line $lines {
    puts "lane_power_split: $line"
}

# Give the power a cell and the energy of a clocked cycle
# Only the logic fed by the inputs switches in cycles without a clock edge, so the rest is counted by clock edge.
set input_w [expr {[lindex [dict get $sums {logic fed by the inputs}] 1] + [lindex [dict get $sums {logic fed by the inputs}] 2]}]
set clocked_w [expr {$internal + $switching - $input_w}]
set per_edge_pj [expr {1e12 * $clocked_w * $workload_ns * 1e-9 / $edges}]
puts [format "lane_power_split: %.3f uW a cell, %.2f pJ a clock edge besides the logic fed by the inputs (%.4f mW)" \
          [expr {1e6 * $total_w / $count}] $per_edge_pj [expr {$input_w * 1e3}]]
if {$scope eq "" && [dict exists $report figures power_mw]} {
    puts [format "lane_power_split: %.4f mW in the groups, %.4f mW in the sign-off report" [expr {$total_w * 1e3}] \
              [dict get $report figures power_mw]]
}

# Scale to another share of clocked cycles, with the inputs as on the workload
if {[info exists share]} {
    set scaled_w [expr {$leakage + $input_w + $per_edge_pj * 1e-12 * $share / ($period_ns * 1e-9)}]
    puts [format "lane_power_split: %.3f mW with the clock in %.1f%% of the cycles" [expr {$scaled_w * 1e3}] \
              [expr {100.0 * $share}]]
}

# Write the groups
if {$out ne ""} {
    file mkdir [file dirname $out]
    set file [open $out w]
    puts $file "signoff\t$signoff"
    puts $file "scope\t$scope"
    puts $file [format "clock\t%s\t%.0f edges\t%.0f cycles\t%.4f" $clock $edges $cycles $clocked_share]
    puts $file [join $lines \n]
    close $file
    puts "lane_power_split: wrote $out"
}
puts "lane_power_split: done"
