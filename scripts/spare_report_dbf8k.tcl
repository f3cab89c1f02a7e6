# Spare-cell report of the 8K120 levels

source scripts/spare_use.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set layout [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : ""}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set cluster_reach 6.0
set cover_limit 30.0
set area_range {1.0 2.0}
set failures 0
set lines {}

proc result {ok text} {
    global failures lines
    set line [expr {$ok ? "PASS  $text" : "FAIL  $text"}]
    if {!$ok} {
        incr failures
    }
    lappend lines $line
    puts $line
}

proc cannot_run {text} {
    puts "FAIL  cannot run: $text"
    puts "spare_report: FAIL"
    exit 1
}

# Read the layout, with the lane block's abstract where the top places it
if {![file isfile $layout]} {
    cannot_run "no layout '$layout' (set DEF)"
}
if {![file isfile $plan_file]} {
    cannot_run "no spare plan '$plan_file' (set SPARE_PLAN)"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
set def_file [open $layout]
set design [lindex [regexp -inline -line {^DESIGN\s+(\S+)} [read $def_file 4000]] 1]
close $def_file
if {$design eq "dbf8k_top"} {
    if {![file isfile $lane_views/dbf_lane_block.lef]} {
        cannot_run "no lane abstract in $lane_views (set LANE_VIEWS)"
    }
    read_lef $lane_views/dbf_lane_block.lef
}
puts "reading $layout"
read_def $layout
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    global unit
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# Read the cluster plan that the flow wrote when it inserted the pool
set channel [open $plan_file]
set plan {}
foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] != 5} {
        cannot_run "unreadable plan line '$line'"
    }
    lappend plan $line
}
close $channel
if {![llength $plan]} {
    cannot_run "the plan '$plan_file' lists no spare"
}
puts "checking [llength $plan] spare cells of $plan_file on [$block getName]"

# Check each spare against the plan and find where each cluster landed
set missing {}
set changed {}
set moved {}
set untied {}
set connected {}
set landed [dict create]
set spare_area 0.0
set worst_move 0.0
foreach entry $plan {
    lassign $entry tag anchor_x anchor_y name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed "$name is [[$inst getMaster] getName], not $master"
    }
    lassign [centre $inst] x y
    dict lappend landed $tag [list $x $y]
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    set worst_move [expr {max($worst_move, $distance)}]
    if {$distance > $cluster_reach} {
        lappend moved [format "%s %.1f um" $name $distance]
    }
    if {[spare_in_use $inst]} {
        continue
    }
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $unit / $unit}]
    if {$name eq "${tag}_tie"} {
        continue
    }

    # Check that an unused spare has its inputs on its own tie net and its outputs open
    set tie_net [$block findNet ${tag}_tie_low]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
                lappend untied "$name/[[$iterm getMTerm] getName]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend connected "$name/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
}
result [expr {![llength $missing]}] "every planned spare is in the layout ([llength $missing] missing) [lrange $missing 0 4]"
result [expr {![llength $changed]}] "every spare keeps its cell [lrange $changed 0 4]"
result [expr {![llength $moved]}] [format "every spare within %.0f um of its anchor (farthest %.1f um) %s" \
    $cluster_reach $worst_move [lrange $moved 0 4]]
result [expr {![llength $untied]}] "every unused spare input on its cluster's tie net [lrange $untied 0 4]"
result [expr {![llength $connected]}] "every unused spare output open [lrange $connected 0 4]"

# Take each cluster at the mean of its placed cells
set clusters {}
dict for {tag places} $landed {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    lappend clusters [list $tag [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Measure the reach from every cell to its nearest cluster, and the pool's share of the cell area
# Taps, fill and unused spares do not count as cells, and a hardened block keeps a pool of its own.
set cell_area 0.0
set cells 0
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    lassign [centre $inst] x y
    set nearest 1e9
    foreach cluster $clusters {
        set nearest [expr {min($nearest, hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [string map {\\ {}} [$inst getName]]
    }
}
if {!$cells} {
    cannot_run "no standard cells in $layout"
}
result [expr {$farthest <= $cover_limit}] [format "every cell within %.0f um of a cluster (farthest %.1f um, %s)" \
    $cover_limit $farthest $farthest_cell]
set share [expr {100.0 * $spare_area / $cell_area}]
result [expr {$share >= [lindex $area_range 0] && $share <= [lindex $area_range 1]}] \
    [format "unused spare area %.1f um2 in %d clusters, %.2f%% of %.0f um2 in %d cells (target %s%% to %s%%)" \
        $spare_area [llength $clusters] $share $cell_area $cells {*}$area_range]

# Write the report
set status [expr {$failures ? "FAIL" : "PASS"}]
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join [concat [list "spare cells of [$block getName] in $layout"] $lines] \n]
    puts $channel "spare_report: $status"
    close $channel
}
puts "spare_report: $status"
exit [expr {$failures ? 1 : 0}]
