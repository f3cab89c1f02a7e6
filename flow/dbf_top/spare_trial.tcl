# Metal-only trial on the spare pool

# This stage is never released. It shows on a copy of the final layout that a change can be made in
# metal alone: two spare inverters of the cluster nearest the output unit go in as a buffer pair on a
# short net of that unit, and only the nets that change are routed again.
set ::clock_tree_built 1
source flow/dbf_top/setup.tcl
read_db $build/final/$top.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set trial $build/spare_trial
file mkdir $trial

proc centre {inst} {
    global unit
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# Find the centre of the output unit and the cluster nearest it
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match u_output.* [string map {\\ {}} [$inst getName]]]} {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set output_x [expr {$sum_x / $count}]
set output_y [expr {$sum_y / $count}]
set plan [open $build/spare_clusters.txt]
set best 1e9
foreach line [lrange [split [string trim [read $plan]] \n] 1 end] {
    lassign $line tag anchor_x anchor_y
    set distance [expr {hypot($anchor_x - $output_x, $anchor_y - $output_y)}]
    if {$distance < $best} {
        set best $distance
        set cluster $tag
        set cluster_x $anchor_x
        set cluster_y $anchor_y
    }
}
close $plan
puts [format "trial: output unit centre (%.1f, %.1f) um, cluster %s at (%.1f, %.1f) um" \
    $output_x $output_y $cluster $cluster_x $cluster_y]

# Take the output unit's signal net nearest the cluster whose driver and loads all lie in the unit
set target ""
set best 1e9
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inside 1
    foreach iterm [$net getITerms] {
        if {![string match u_output.* [string map {\\ {}} [[$iterm getInst] getName]]]} {
            set inside 0
            break
        }
    }
    if {!$inside || [llength [$net getITerms]] > 4} continue
    lassign [centre [$driver getInst]] x y
    set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
    if {$distance < $best} {
        set best $distance
        set target $net
    }
}
if {$target eq ""} {
    error "trial: no net of the output unit found"
}
set target_name [$target getName]
puts [format "trial: net %s, driver %.1f um from the cluster" $target_name $best]

# Time the net before the change on the extracted layout
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
set_propagated_clock [all_clocks]
report_checks -through [get_nets $target_name] -path_delay max -corner ss -digits 1 > $trial/setup_before.rpt
report_checks -through [get_nets $target_name] -path_delay min -corner ff -digits 1 > $trial/hold_before.rpt

# Wire the two inverters as a buffer pair between the driver and the loads
set tie_net [[[$block findInst ${cluster}_tie] findITerm L] getNet]
set first [$block findInst ${cluster}_inv_x2_0]
set second [$block findInst ${cluster}_inv_x2_1]
unset_dont_touch [get_cells [list [$first getName] [$second getName]]]
unset_dont_touch [get_nets [$tie_net getName]]
global_route -start_incremental
set loads {}
foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set middle [odb::dbNet_create $block spare_trial_middle]
set tail [odb::dbNet_create $block spare_trial_tail]
[$first findITerm A] disconnect
[$first findITerm A] connect $target
[$first findITerm Y] connect $middle
[$second findITerm A] disconnect
[$second findITerm A] connect $middle
[$second findITerm Y] connect $tail
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tail
}

# Route only the changed nets again: the target, the tie net that lost two loads, and the new nets
set changed [list $target $tie_net]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $trial/route_drc.rpt -verbose 1

# Report the nets that the router touched and the slack of the changed path
set rerouted [list $target_name [$tie_net getName] spare_trial_middle spare_trial_tail]
puts "trial: nets wired again: [join $rerouted {, }]"
write_db $trial/$top.odb
write_def $trial/$top.def
extract_parasitics -for_timing -ext_model_file $rules
report_checks -through [get_nets spare_trial_tail] -path_delay max -corner ss -digits 1 > $trial/setup.rpt
report_checks -through [get_nets spare_trial_tail] -path_delay min -corner ff -digits 1 > $trial/hold.rpt
foreach corner {ss ff} {
    puts [format "trial: corner %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
