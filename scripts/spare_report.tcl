# Spare-cell report

source scripts/open_layout.tcl
source scripts/spare_use.tcl

set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "build/dbf_top/spare_clusters.txt"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set register_file [expr {[info exists ::env(REGISTERS)] ? $::env(REGISTERS) : "[file dirname $layout]/registers.txt"}]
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

# Read the RTL registers that a metal-only change put on spare flops, where it lists them
set held [dict create]
if {[file isfile $register_file]} {
    set channel [open $register_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] == 2} {
            dict set held {*}$line
        }
    }
    close $channel
    puts "reading the registers of spare flops from $register_file"
}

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

# Check each spare: present, unchanged and on its cluster
# A spare in use is a design cell now and only keeps its place. An unused one must still have its inputs on
# its cluster's tie cell and its outputs open.
set missing {}
set changed {}
set moved {}
set connected {}
set untied {}
set clocked {}
set idle {}
set anchors [dict create]
set by_cluster [dict create]
set unused_by_cluster [dict create]
set by_master [dict create]
set unused_by_master [dict create]
set used {}
set spare_area 0.0
set used_area 0.0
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
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $unit / $unit}]
    set in_use [spare_in_use $inst]
    set use [expr {$name eq "${tag}_tie" ? "tie" : ($in_use ? "used" : "unused")}]
    lappend listing [format "%-26s %-22s %8.3f %8.3f  %-9s %s" $name $actual $x $y $tag $use]
    if {$in_use} {
        set used_area [expr {$used_area + $area}]
    } else {
        set spare_area [expr {$spare_area + $area}]
    }
    if {$use eq "tie"} {
        continue
    }
    dict lappend by_cluster $tag $name
    dict incr by_master $actual
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set net [$clock_pin getNet]
        set source [expr {$net eq "NULL" ? "no net" : [clock_source $net]}]
        if {$source ne "core_clk"} {
            lappend clocked "$name/CLK from $source"
        }
    }

    # Note the function of a spare in use from the nets on its pins
    if {$in_use} {
        set pins {}
        set drives 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$pin eq "CLK" || $net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            lappend pins "$pin=[string map {\\ {}} [$net getName]]"
            if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend idle $name
        }
        set register [expr {[dict exists $held $name] ? "holds [dict get $held $name]" : ""}]
        lappend used [list $name $tag $actual [lsort $pins] $register]
        continue
    }
    dict lappend unused_by_cluster $tag $name
    dict incr unused_by_master $actual

    set tie [$block findInst ${tag}_tie]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm L] getNet]}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$pin ne "CLK" && ($net eq "NULL" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId])} {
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
result [expr {![llength $untied]}] "every unused spare input on its cluster's tie cell [lrange $untied 0 4]"
result [expr {![llength $connected]}] "every unused spare output open and every tie net inside its cluster [lrange $connected 0 4]"
result [expr {![llength $clocked]}] "every spare flop clocked from core_clk through buffers only [lrange $clocked 0 4]"
result [expr {![llength $idle]}] "every spare in use drives a load ([llength $used] in use) [lrange $idle 0 4]"

# Measure the reach of the pool and its share of the cell area
# Spares in use count as design cells.
set farthest 0.0
set farthest_cell ""
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] \
            || ([string match spare_* [$inst getName]] && ![spare_in_use $inst])} {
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
    [format "unused spare area %.1f um2, %.2f%% of %.0f um2 of cells (target %s%% to %s%%)" \
    $spare_area $share $cell_area {*}$area_range]

# Write the spares in use, then the pool that remains by cluster and by cell
set table {}
lappend table [format "spares in use: %d, %.1f um2" [llength $used] $used_area]
if {[llength $used]} {
    lappend table [format "%-18s %-9s %-22s %s" spare cluster cell "pins and nets"]
    foreach entry [lsort -index 0 $used] {
        lassign $entry name tag master pins register
        lappend table [string trimright [format "%-18s %-9s %-22s %s  %s" $name $tag $master [join $pins { }] $register]]
    }
}
lappend table ""
lappend table [format "%-9s %9s %9s %6s %6s" cluster x_um y_um cells unused]
dict for {tag anchor} $anchors {
    set count [expr {[dict exists $by_cluster $tag] ? [llength [dict get $by_cluster $tag]] : 0}]
    set left [expr {[dict exists $unused_by_cluster $tag] ? [llength [dict get $unused_by_cluster $tag]] : 0}]
    lappend table [format "%-9s %9.3f %9.3f %6d %6d" $tag {*}$anchor $count $left]
}
lappend table ""
lappend table [format "%-22s %6s %6s" cell count unused]
foreach master [lsort [dict keys $by_master]] {
    set left [expr {[dict exists $unused_by_master $master] ? [dict get $unused_by_master $master] : 0}]
    lappend table [format "%-22s %6d %6d" $master [dict get $by_master $master] $left]
}
set total [tcl::mathop::+ 0 {*}[dict values $by_master]]
set remaining [tcl::mathop::+ 0 {*}[dict values $unused_by_master]]
lappend table [format "%d clusters, %d spares (%d in use, %d unused) and %d tie cells" [dict size $anchors] \
    $total [llength $used] $remaining [dict size $by_cluster]]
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
    puts $channel "# spare cells of dbf_top: name, cell, centre x and y in um, cluster, use (used, unused or tie)"
    puts $channel [join $listing \n]
    close $channel
}
exit [expr {$failures ? 1 : 0}]
