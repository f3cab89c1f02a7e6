# SLVT share and die utilization over both levels

set slvt_limit 28.0
set utilization_target 63.0
set utilization_tolerance 5.0
set lane_module dbf_lane_block
set platform $::env(FLOW_HOME)/platforms/asap7
lassign $argv top_netlist lane_netlist layout lane_lef
set failures 0

proc cannot_run {text} {
    puts "FAIL  cannot run: $text"
    puts "cell_shares: FAIL"
    exit 1
}

foreach file [list $top_netlist $lane_netlist $layout $lane_lef] {
    if {![file isfile $file]} {
        cannot_run "no file '$file'"
    }
}

# Read the cell and macro sizes
set sizes [dict create]
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
        [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x64.lef $lane_lef]] {
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $channel
}
if {![dict exists $sizes $lane_module]} {
    cannot_run "no $lane_module outline in $lane_lef"
}

# Count the instances of a netlist by master
proc count_masters {netlist} {
    set counts [dict create]
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> master] && $master ne "module"} {
            dict incr counts $master
        }
    }
    close $channel
    return $counts
}
puts "counting cells in $top_netlist and $lane_netlist"
set top_counts [count_masters $top_netlist]
set lane_counts [count_masters $lane_netlist]
set copies [expr {[dict exists $top_counts $lane_module] ? [dict get $top_counts $lane_module] : 0}]
if {$copies != 6} {
    cannot_run "$copies copies of $lane_module in $top_netlist, 6 expected"
}

# Sort each level's cells by threshold voltage and sum their areas
# Taps, fill and decap carry no logic and stay out of both figures, so that a netlist written with or
# without them gives the same figures.
proc level_figures {counts} {
    global sizes
    set figures [dict create R 0 L 0 SL 0 physical 0 others 0 area 0.0 memories 0 memory_area 0.0]
    dict for {master count} $counts {
        set area [expr {[dict exists $sizes $master] ? [dict get $sizes $master] : ""}]
        if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
            dict incr figures physical $count
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            if {$area eq ""} {
                cannot_run "no size of $master"
            }
            dict incr figures $vt $count
            dict set figures area [expr {[dict get $figures area] + $count * $area}]
        } elseif {[string match fakeram* $master]} {
            dict incr figures memories $count
            dict set figures memory_area [expr {[dict get $figures memory_area] + $count * $area}]
        } else {
            dict incr figures others $count
        }
    }
    return $figures
}
set top [level_figures $top_counts]
set lane [level_figures $lane_counts]

# Print the SLVT table
puts ""
puts "SLVT share of every level, [file tail $top_netlist] and $copies copies of [file tail $lane_netlist]"
puts [format "%-5s %8s %8s %9s %7s" vt top lane "all" share]
set total 0
foreach vt {R L SL} {
    set all($vt) [expr {[dict get $top $vt] + $copies * [dict get $lane $vt]}]
    incr total $all($vt)
}
if {$total == 0} {
    cannot_run "no standard cells found"
}
foreach vt {R L SL} {
    puts [format "%-5s %8d %8d %9d %6.1f%%" $vt [dict get $top $vt] [dict get $lane $vt] $all($vt) [expr {100.0 * $all($vt) / $total}]]
}
puts [format "%-5s %8d %8d %9d" all [expr {[dict get $top R] + [dict get $top L] + [dict get $top SL]}] \
    [expr {[dict get $lane R] + [dict get $lane L] + [dict get $lane SL]}] $total]
puts [format "left out: %d taps, fill and decap at the top and %d in each lane" [dict get $top physical] [dict get $lane physical]]
set share [expr {100.0 * $all(SL) / $total}]
if {$share > $slvt_limit} {
    puts [format "FAIL  SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $slvt_limit]
    incr failures
} else {
    puts [format "PASS  SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $slvt_limit]
}

# Read the die from the layout
set channel [open $layout]
set units ""
set die ""
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        break
    }
}
close $channel
if {$units eq "" || $die eq ""} {
    cannot_run "no rectangular DIEAREA in $layout"
}
lassign $die x0 y0 x1 y1
set die_area [expr {($x1 - $x0) * ($y1 - $y0) / double($units) / $units}]

# Print the utilization, with the lanes by their cells and by their outlines
set memories [dict get $top memories]
if {$memories != 13} {
    cannot_run "$memories memories in $top_netlist, 13 expected"
}
set memory_area [dict get $top memory_area]
set top_area [dict get $top area]
set lane_cells [expr {$copies * [dict get $lane area]}]
set lane_outlines [expr {$copies * [dict get $sizes $lane_module]}]
set by_cells [expr {100.0 * ($top_area + $lane_cells + $memory_area) / $die_area}]
set by_outlines [expr {100.0 * ($top_area + $lane_outlines + $memory_area) / $die_area}]
puts ""
puts [format "Die utilization, %.2f x %.2f um, %.0f um2" [expr {($x1 - $x0) / double($units)}] \
    [expr {($y1 - $y0) / double($units)}] $die_area]
puts [format "%-34s %10s" item um2]
puts [format "%-34s %10.0f" "top standard cells, without taps" $top_area]
puts [format "%-34s %10.0f" "$copies lane copies, by their cells" $lane_cells]
puts [format "%-34s %10.0f" "$copies lane copies, by their outlines" $lane_outlines]
puts [format "%-34s %10.0f" "$memories memories" $memory_area]
puts [format "utilization %.1f%% with the lanes by their cells, %.1f%% by their outlines" $by_cells $by_outlines]
if {abs($by_cells - $utilization_target) <= $utilization_tolerance} {
    puts [format "PASS  utilization %.1f%%, target %.0f%% within %.0f" $by_cells $utilization_target $utilization_tolerance]
} else {
    puts [format "FAIL  utilization %.1f%%, target %.0f%% within %.0f" $by_cells $utilization_target $utilization_tolerance]
    incr failures
}

if {$failures} {
    puts "cell_shares: FAIL"
    exit 1
}
puts "cell_shares: PASS"
exit 0
