# Spare-cell report

source scripts/open_layout.tcl

set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "build/dbf_top/spare_clusters.txt"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set cluster_reach 6.0
set cover_limit 30.0
set area_range {1.0 2.0}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set lines {}

proc result {ok text} {
    global failures lines
    if {$ok} {
        lappend lines "PASS  $text"
    } else {
        lappend lines "FAIL  $text"
        incr failures
    }
}

proc centre {inst} {
    global unit
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# Read the cluster plan that the flow wrote when it inserted the pool
if {![file isfile $plan_file]} {
    puts "FAIL  cannot run: no spare plan '$plan_file' (set SPARE_PLAN)"
    exit 1
}
set channel [open $plan_file]
set plan {}
foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] != 5} {
        puts "FAIL  cannot run: unreadable plan line '$line'"
        exit 1
    }
    lappend plan $line
}
close $channel
if {![llength $plan]} {
    puts "FAIL  cannot run: the plan '$plan_file' lists no spare"
    exit 1
}
puts "checking [llength $plan] spare cells of $plan_file"

# Walk a clock pin's net back to the clock port through buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "an undriven net"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return "$master [[$driver getInst] getName]"
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return "an open buffer"
        }
        set net $input
    }
    return "a chain over 40 cells"
}

# Check each spare: present, unchanged, on its cluster, inputs on its cluster's tie cell, outputs open
set missing {}
set changed {}
set moved {}
set connected {}
set untied {}
set clocked {}
set anchors [dict create]
set by_cluster [dict create]
set by_master [dict create]
set spare_area 0.0
set listing {}
foreach entry $plan {
    lassign $entry tag anchor_x anchor_y name master
    dict set anchors $tag [list $anchor_x $anchor_y]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
        lappend changed "$name is $actual, not $master"
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    if {$distance > $cluster_reach} {
        lappend moved [format "%s %.1f um from its anchor" $name $distance]
    }
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $unit / $unit}]
    lappend listing [format "%-26s %-22s %8.3f %8.3f  %s" $name $actual $x $y $tag]
    if {$name eq "${tag}_tie"} {
        continue
    }
    dict lappend by_cluster $tag $name
    dict incr by_master $actual
    set tie [$block findInst ${tag}_tie]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm L] getNet]}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$pin eq "CLK"} {
                set source [expr {$net eq "NULL" ? "no net" : [clock_source $net]}]
                if {$source ne "core_clk"} {
                    lappend clocked "$name/CLK from $source"
                }
            } elseif {$net eq "NULL" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
                lappend untied "$name/$pin"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend connected "$name/$pin on [$net getName]"
            }
        }
    }
}

# Check that each tie net reaches only its own cluster
dict for {tag members} $by_cluster {
    set tie [$block findInst ${tag}_tie]
    if {$tie eq "NULL"} continue
    set net [[$tie findITerm L] getNet]
    if {$net eq "NULL"} {
        lappend untied "${tag}_tie has no net"
        continue
    }
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ne "${tag}_tie" && ![string match ${tag}_* $load]} {
            lappend connected "[$net getName] reaches $load"
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend connected "[$net getName] reaches a port"
    }
}

result [expr {![llength $missing]}] "every planned spare is in the layout ([llength $missing] missing [lrange $missing 0 4])"
result [expr {![llength $changed]}] "every spare keeps its cell [lrange $changed 0 4]"
result [expr {![llength $moved]}] "every spare within $cluster_reach um of its cluster anchor [lrange $moved 0 4]"
result [expr {![llength $untied]}] "every spare input on its cluster's tie cell [lrange $untied 0 4]"
result [expr {![llength $connected]}] "every spare output open and every tie net inside its cluster [lrange $connected 0 4]"
result [expr {![llength $clocked]}] "every spare flop clocked from core_clk through buffers only [lrange $clocked 0 4]"

# Measure the reach of the pool and its share of the cell area
set farthest 0.0
set farthest_cell ""
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    lassign [centre $inst] x y
    set nearest 1e9
    foreach {tag anchor} $anchors {
        set nearest [expr {min($nearest, hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
result [expr {$farthest <= $cover_limit}] [format "every cell within %.0f um of a cluster (farthest %.1f um, %s)" \
    $cover_limit $farthest $farthest_cell]
set share [expr {100.0 * $spare_area / $cell_area}]
result [expr {$share >= [lindex $area_range 0] && $share <= [lindex $area_range 1]}] \
    [format "spare area %.1f um2, %.2f%% of %.0f um2 of cells (target %s%% to %s%%)" $spare_area $share $cell_area {*}$area_range]

# Write the table by cluster and by cell
set table {}
lappend table [format "%-9s %9s %9s %6s" cluster x_um y_um cells]
dict for {tag anchor} $anchors {
    set count [expr {[dict exists $by_cluster $tag] ? [llength [dict get $by_cluster $tag]] : 0}]
    lappend table [format "%-9s %9.3f %9.3f %6d" $tag {*}$anchor $count]
}
lappend table ""
lappend table [format "%-22s %6s" cell count]
foreach master [lsort [dict keys $by_master]] {
    lappend table [format "%-22s %6d" $master [dict get $by_master $master]]
}
lappend table [format "%d clusters, %d spares and %d tie cells" [dict size $anchors] \
    [tcl::mathop::+ {*}[dict values $by_master]] [dict size $by_cluster]]
set status [expr {$failures ? "FAIL" : "PASS"}]
set text [join [concat $table [list ""] $lines [list "spare_report: $status"]] \n]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
if {$list_file ne ""} {
    file mkdir [file dirname $list_file]
    set channel [open $list_file w]
    puts $channel "# spare cells of dbf_top: name, cell, centre x and y in um, cluster"
    puts $channel [join $listing \n]
    close $channel
}
exit [expr {$failures ? 1 : 0}]
